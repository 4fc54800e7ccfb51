# ============================================================================
# global_place.tcl - timing-driven global placement
# ============================================================================

source flow/common.tcl

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name region} $placement_regions {
  lassign $region box patterns
  set area [odb::dbRegion_create $block $name]
  odb::dbBox_create $area {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $area $name]
  set members [get_cells -quiet $patterns]
  if {![llength $members]} {
    error "region $name holds no cell: $patterns"
  }
  foreach cell $members {
    $group addInst [$block findInst [get_full_name $cell]]
  }
  puts "region $name: [llength $members] cells"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement \
  -density        $place_density \
  -timing_driven \
  -routability_driven \
  -pad_left       1 \
  -pad_right      1

source flow/save.tcl
