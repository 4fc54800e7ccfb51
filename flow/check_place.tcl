# ============================================================================
# check_place.tcl - constraints, macros and supplies of a placed level
# ============================================================================

# Queries of the constraints that find nothing are counted, so that a
# constraint naming a lost object fails here and not at sign-off.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list checked_QUERY {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

source flow/common.tcl

set block   [ord::get_db_block]
set results {}
set failed  0

proc result {name problems} {
  global results failed
  if {[llength $problems]} {
    incr failed
    lappend results "FAIL $name: [llength $problems]"
    foreach problem [lrange $problems 0 19] {
      lappend results "  $problem"
    }
  } else {
    lappend results "PASS $name"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
result "constraints that match nothing" $unmatched

with_output_to_variable check_text {
  check_setup -verbose -unconstrained_endpoints -no_clock \
    -multiple_clock -loops -generated_clocks
}
set setup_problems [lsearch -all -inline -not -exact [split [string trim $check_text] "\n"] {}]
result "check_setup" $setup_problems

with_output_to_variable end_text {
  report_checks -unconstrained -path_group unconstrained -format end -group_path_count 1000 -path_delay max
}
# Endpoints of the unconstrained group have an infinite required time. A
# block output that drives nothing (out_valid of three slices) is no endpoint
# of the design and is passed over.
set unconstrained {}
foreach line [lsearch -all -inline -regexp [split $end_text "\n"] {^\S+.*\sINF\s}] {
  set pin [get_pins -quiet [lindex $line 0]]
  if {[llength $pin] && [get_property $pin direction] eq "output"} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
      continue
    }
  }
  lappend unconstrained [string trim $line]
}
result "unconstrained endpoints" $unconstrained

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------
set placement_problems {}
if {[catch {check_placement -verbose} message]} {
  lappend placement_problems $message
}
result "check_placement" $placement_problems

set die [$block getDieArea]
set macro_problems {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_problems "$name lies outside the die"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend macro_problems "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
  lappend macro_problems "no macro found"
}
result "macros inside the die, apart and fixed" $macro_problems

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set supply_problems {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set kind [[$term getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || $net eq ""} {
      lappend supply_problems "[$inst getName]/[[$term getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $kind} {
      lappend supply_problems "[$inst getName]/[[$term getMTerm] getName] is on [$net getName]"
    }
  }
}
result "supply pins connected" $supply_problems

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set passed [expr {[llength [lsearch -all $results PASS*]]}]
lappend results "$passed passed, $failed failed"

file mkdir $build_dir/reports
set out [open $build_dir/reports/check_place.txt.new w]
puts $out [join $results "\n"]
close $out
puts [join $results "\n"]

if {$failed} {
  exit 1
}
file rename -force $build_dir/reports/check_place.txt.new $build_dir/reports/check_place.txt
