# ============================================================================
# taps.tcl - rows cut round the macros, well taps and end caps
# ============================================================================

source flow/common.tcl

# Row pieces narrower than row_min_width would get no tap, so they go.
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo \
  -row_min_width  $row_min_width

# ----------------------------------------------------------------------------
# Write-mask ties
# ----------------------------------------------------------------------------
# Where a macro's masks are tied, the tie cell stands in the first whole row
# below the macro row, inside the macro's pin gap and next to its pin edge,
# fixed and kept from every repair.
if {[info exists macro_tie_pin]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $dbu)}]
  set gap [expr {round($macro_pair_gap * $dbu)}]
  set ties 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set net [[$inst findITerm $macro_tie_pin] getNet]
    set tie {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set tie [$term getInst]
      }
    }
    if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
      error "[$inst getName]: $macro_tie_pin is not driven by a tie cell"
    }
    set box [$inst getBBox]
    set foot [expr {[$box yMin] - $halo}]
    set row {}
    foreach candidate [$block getRows] {
      set row_box [$candidate getBBox]
      if {[$row_box yMax] <= $foot && ($row eq "" || [$row_box yMax] > [[$row getBBox] yMax])} {
        set row $candidate
      }
    }
    if {$row eq ""} {
      error "[$inst getName]: no row below the macro"
    }
    set site [[$row getSite] getWidth]
    set width [[$tie getMaster] getWidth]
    set row_box [$row getBBox]

    # Sites of the gap, nearest to the pin edge first
    if {[$inst getOrient] eq "R0"} {
      set edge [$box xMin]
      set first [expr {(($edge - $width - [$row_box xMin]) / $site) * $site + [$row_box xMin]}]
      set step [expr {-$site}]
      set last [expr {$edge - $gap}]
    } else {
      set edge [$box xMax]
      set first [expr {(($edge - [$row_box xMin] + $site - 1) / $site) * $site + [$row_box xMin]}]
      set step $site
      set last [expr {$edge + $gap - $width}]
    }
    set placed 0
    for {set x $first} {($step < 0 && $x >= $last) || ($step > 0 && $x <= $last)} {incr x $step} {
      set free 1
      foreach other [$block getInsts] {
        if {$other eq $tie || ![$other isPlaced]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x + $width && [$other_box xMax] > $x
            && [$other_box yMin] < [$row_box yMax] && [$other_box yMax] > [$row_box yMin]} {
          set free 0
          break
        }
      }
      if {$free} {
        $tie setOrient [$row getOrient]
        $tie setLocation $x [$row_box yMin]
        $tie setPlacementStatus FIRM
        $tie setDoNotTouch 1
        $net setDoNotTouch 1
        set placed 1
        incr ties
        break
      }
    }
    if {!$placed} {
      error "[$inst getName]: no free site for [$tie getName] in its gap"
    }
  }
  puts "write-mask ties placed: $ties"
}

source flow/save.tcl
