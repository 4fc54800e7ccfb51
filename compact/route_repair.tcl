# ============================================================================
# route_repair.tcl - reroute of the nets that carry router markers
# ============================================================================

set clock_tree_built 1
source flow/common.tcl

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Nets with markers
# ----------------------------------------------------------------------------
set nets {}
set handle [open $reports/route_drc.rpt]
foreach line [split [read $handle] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {[lsearch -exact $nets $name] < 0 && [[$block findNet $name] getSigType] ni {POWER GROUND}} {
      lappend nets $name
    }
  }
}
close $handle
puts "route repair: [llength $nets] nets with markers: $nets"

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
# The slices' pins are M5 shapes on their edge, and the abstract leaves a
# band along each edge open to the top's router. Pin access that jogs on the
# layers below into that band meets the slice's own wires, so at a level
# with blocks those layers are closed there while the marked nets are routed
# again.
if {[llength $nets]} {
  set band [ord::microns_to_dbu 1.0]
  set blockages {}
  foreach inst [expr {[info exists block_master] ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] getName] ne $block_master} continue
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    foreach layer {M2 M3 M4} {
      set routing_layer [$tech findLayer $layer]
      foreach edge [list [list $x0 $y0 $x1 [expr {$y0 + $band}]] [list $x0 [expr {$y1 - $band}] $x1 $y1] \
                         [list $x0 $y0 [expr {$x0 + $band}] $y1] [list [expr {$x1 - $band}] $y0 $x1 $y1]] {
        lappend blockages [odb::dbObstruction_create $block $routing_layer {*}$edge]
      }
    }
  }

  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route repair: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  detailed_route \
    -output_drc           $reports/route_drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer    $max_routing_layer \
    -verbose              1

  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

source flow/supplies.tcl
source flow/save.tcl
