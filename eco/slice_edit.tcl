# ============================================================================
# slice_edit.tcl - late change on the closed slice database
# ============================================================================

set clock_tree_built 1
source flow/common.tcl

set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
set closed_cells [$block getInsts]
set touched_nets [dict create]
set new_cells {}

proc eco_net {name} {
  if {[$::block findNet $name] eq "NULL"} {
    odb::dbNet_create $::block $name
  }
}

proc eco_cell {name master x y} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
}

# Spare cells are kept dont_touch from placement on; each is freed for its
# edit and held again after routing.
set freed_cells [dict create]

proc eco_connect {cell pin net} {
  set inst [$::block findInst $cell]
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
  $term connect [$::block findNet $net]
  dict set ::touched_nets $net 1
}

proc eco_rename {cell name} {
  [$::block findInst $cell] rename $name
  if {[dict exists $::freed_cells $cell]} {
    dict unset ::freed_cells $cell
    dict set ::freed_cells $name 1
  }
}

global_route -start_incremental
source $::env(PLAN)
puts "eco: [llength $new_cells] new cells, [dict size $touched_nets] nets touched"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# The fillers make room and come back after routing. Every closed cell is
# locked, so only the new cells move.
remove_fillers
set locked {}
foreach cell [$block getInsts] {
  if {[lsearch -exact $new_cells $cell] < 0 && [$cell getPlacementStatus] eq "PLACED"} {
    $cell setPlacementStatus LOCKED
    lappend locked $cell
  }
}
detailed_placement
foreach cell $locked {
  $cell setPlacementStatus PLACED
}
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  puts [format "eco: %-36s %-22s %8.3f %8.3f" [$cell getName] [[$cell getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------------
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source flow/supplies.tcl
global_route -end_incremental

set reports $build_dir/reports
file mkdir $reports
detailed_route \
  -output_drc           $reports/detail_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose              1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
source flow/supplies.tcl
check_placement -verbose
detailed_route \
  -output_drc           $reports/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose              1

foreach cell [dict keys $freed_cells] {
  [$block findInst $cell] setDoNotTouch 1
}

source flow/save.tcl
