# ============================================================================
# paths.tcl - slack of the hold's paths in each lane
# ============================================================================

# One line a lane and path: the worst setup slack at the slow corner and
# the worst hold slack at the fast corner, of the corners loaded. Before
# the edit the shift flops reach no flag flop.
proc metal_path_slack {from to delay corner} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    error "no timed path from [llength $from] pins to [llength $to] cells"
  }
  return [metal_worst $paths]
}

# The worst slack of paths from several groups
proc metal_worst {paths} {
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc metal_paths {file label} {
  set handle [open $file a]
  foreach lane {0 1} {
    set shift [get_pins -of_objects [get_cells -hierarchical "*lane?${lane}?.u_lane.ewma_shift_l6*"] -filter "name == CLK"]
    set clip  [get_pins -of_objects [get_cells -hierarchical "*lane?${lane}?.u_lane.clipped_l6*"] -filter "name == CLK"]
    set flag     [get_cells -hierarchical "*lane?${lane}?.u_lane.clipped_l7*"]
    set variance [get_cells -hierarchical "*lane?${lane}?.u_lane.variance_next_l7*"]
    foreach {name from to} [list shift_to_flag $shift $flag clip_to_flag $clip $flag shift_to_variance $shift $variance] {
      foreach {delay corner} {max slow min fast} {
        if {$corner ni $::corners} continue
        if {[catch {metal_path_slack $from $to $delay $corner} slack]} {
          set text "no path"
        } else {
          set text [format "%.1f ps" $slack]
        }
        puts $handle [format "%-13s lane %d %-18s %-5s %-5s %s" $label $lane $name \
          [dict get {max setup min hold} $delay] $corner $text]
      }
    }
  }
  foreach {delay corner} {max slow min fast} {
    if {$corner ni $::corners} continue
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
    puts $handle [format "%-13s whole slice %-18s %-5s %-5s %.1f ps" $label "" \
      [dict get {max setup min hold} $delay] $corner [metal_worst $paths]]
  }
  close $handle
}
