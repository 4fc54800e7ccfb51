# ============================================================================
# slice_bands.tcl - top routing kept out of the slices' open edge bands
# ============================================================================

source flow/common.tcl

# The slice's abstract leaves a band along each edge open, in which its pins
# keep their shapes. The top's router reached the M5 pins there from M4, and
# its vias met the slice's own V4 onto the same pins, which the abstract does
# not show (V4.S.1-2-3 in the merged GDS). M2 to M4 are closed over each
# slice, so that the top meets the pins on M5 and above.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $block_master} continue
  set box [$inst getBBox]
  foreach layer {M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr count
  }
}
puts "slice band obstructions: $count"

source flow/save.tcl
