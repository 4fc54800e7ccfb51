# ============================================================================
# port_buffers.tcl - the buffer at each port kept through repair
# ============================================================================

# Setup repair takes out a buffer that it finds in the way, also the one
# that stands alone at a port, and every port that switches keeps one. The
# ports held by case analysis are left free, since a fixed buffer there
# stops the repair of their slow nets.
foreach port [get_ports *] {
  if {[dict exists $constant_ports [get_name $port]]} continue
  set net [get_nets -quiet -of_objects $port]
  if {![llength $net]} continue
  set side [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  set pins [get_pins -quiet -of_objects $net -filter "direction == $side"]
  if {[llength $pins] != 1} continue
  set cell [get_cells -of_objects $pins]
  if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    set_dont_touch $cell
  }
}
