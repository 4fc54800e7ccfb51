# ============================================================================
# slice_edit.tcl - statistics hold wired on the routed slice's spares
# ============================================================================

set clock_tree_built 1
source flow/common.tcl
source metal/paths.tcl

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set paths $reports/new_paths.txt
file delete $paths
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Closed timing
# ----------------------------------------------------------------------------
read_spef $::env(CLOSED_SPEF)
metal_paths $paths extracted

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------
# Spares stay dont_touch from placement on; each is freed for its edit and
# held again at the end.
set touched_nets [dict create]
set freed_cells [dict create]
set cells_before [llength [$block getInsts]]

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_term {cell pin} {
  set inst [$::block findInst $cell]
  if {$inst eq "NULL"} {
    error "no cell $cell"
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set ::freed_cells $cell 1
  }
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set ::touched_nets [$old getName] 1
    $term disconnect
  }
  return $term
}

proc eco_disconnect {cell pin} {
  eco_term $cell $pin
}

proc eco_connect {cell pin net} {
  set found [$::block findNet $net]
  if {$found eq "NULL"} {
    error "no net $net"
  }
  [eco_term $cell $pin] connect $found
  dict set ::touched_nets $net 1
}

# The global routes before the edit give the same estimate as the one
# after it, so that the two can be compared.
global_route -start_incremental
estimate_parasitics -global_routing
metal_paths $paths global_before
source $::env(PLAN)
puts "metal: [dict size $touched_nets] nets touched, [dict size $freed_cells] spares freed"
if {[llength [$block getInsts]] != $cells_before} {
  error "the edit changed the number of cells"
}

# Only the touched nets lose their wires; fillers and every cell stay.
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "metal: rerouted [llength [$net getITerms]] pins of $name"
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Timing before detailed routing
# ----------------------------------------------------------------------------
# No cell can be added, so hold on the new paths is read here, from the
# global routes, while wire is still the only remedy.
estimate_parasitics -global_routing
metal_paths $paths global_after
foreach lane {0 1} {
  set shift [get_pins -of_objects [get_cells -hierarchical "*lane?${lane}?.u_lane.ewma_shift_l6*"] -filter "name == CLK"]
  set flag  [get_cells -hierarchical "*lane?${lane}?.u_lane.clipped_l7*"]
  foreach corner $corners {
    set slack [metal_path_slack $shift $flag min $corner]
    if {$slack < 0} {
      error [format "lane %d: hold of the new path is %.1f ps at the %s corner" $lane $slack $corner]
    }
  }
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc           $reports/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose              1

foreach cell [dict keys $freed_cells] {
  [$block findInst $cell] setDoNotTouch 1
}

source flow/save.tcl
