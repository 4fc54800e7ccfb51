# ============================================================================
# paths.tcl - macro clocks, gate enables and macro loops of a level
# ============================================================================

# PATHS_STAGE is placement, tree, global_routing, routed or signoff. The
# two first estimate wires from placement, and a stage behind the tree
# times propagated clocks. A routed level reads the flow's extracted wires,
# and at sign-off those of sign-off's own extraction at each corner.
set paths_stage $::env(PATHS_STAGE)
if {$paths_stage ne "placement"} {
  set clock_tree_built 1
}
source flow/common.tcl

switch $paths_stage {
  placement - tree {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  routed {
    read_spef $::env(PATHS_SPEF)
  }
  signoff {
    read_spef -corner slow $::env(PATHS_SPEF_SLOW)
    read_spef -corner fast $::env(PATHS_SPEF_FAST)
  }
  default {
    error "unknown stage $paths_stage"
  }
}

set block [ord::get_db_block]
set out [open $::env(PATHS_OUT) w]

proc line {name corner value} {
  puts $::out [format "%-34s %-5s %s" $name $corner $value]
}

# Worst slack over paths between two sets, or an error where none is timed
proc worst_slack_between {from to delay corner} {
  set ends [list -to $to]
  if {[llength $from]} {
    lappend ends -from $from
  }
  set paths [find_timing_paths {*}$ends -path_delay $delay -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    error "no timed path from [llength $from] pins to [llength $to] pins"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc slack_line {name from to delay corner} {
  line $name $corner [format "%.1f ps" [worst_slack_between $from $to $delay $corner]]
}

# ----------------------------------------------------------------------------
# Macros and their gates
# ----------------------------------------------------------------------------
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {![llength $macros]} {
  error "no macro in the level"
}
set macro_clocks [lmap macro $macros {get_pins [get_full_name $macro]/clk}]

# Each macro's clock pin is driven by its gate, directly or through buffers
proc driver_gate {pin} {
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return $cell
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

set gates {}
set gate_enables {}
set distance_max 0.0
foreach macro $macros clock $macro_clocks {
  set gate [driver_gate $clock]
  if {$gate eq ""} {
    continue
  }
  lappend gates $gate
  lappend gate_enables [get_pins [get_full_name $gate]/ENA]
  set gate_inst [$block findInst [get_full_name $gate]]
  set macro_inst [$block findInst [get_full_name $macro]]
  set gate_box [$gate_inst getBBox]
  set pin_box [[$macro_inst findITerm clk] getBBox]
  set distance [expr {(abs([$gate_box xCenter] - [$pin_box xCenter]) + abs([$gate_box yCenter] - [$pin_box yCenter])) / 1000.0}]
  if {$distance > $distance_max} {
    set distance_max $distance
  }
}
line "macros with own gate" - "[llength $gates] of [llength $macros]"
if {[llength $gates] && [llength $gates] != [llength $macros]} {
  error "[llength $gates] of [llength $macros] macros have a gate of their own"
}
if {[llength $gates]} {
  line "gate to macro clock pin, max" - [format "%.1f um" $distance_max]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Mean arrival at the macros' pins against the registers'
proc arrival_figures {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  set sum [tcl::mathfunc::double [tcl::mathop::+ {*}$values]]
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set register_clocks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || [string match fakeram* $master] || $master eq "ctn_slice"} continue
  lappend register_clocks $pin
}

# Arrivals are the latest of the corners loaded, which is the slow one's.
if {[info exists clock_tree_built]} {
  lassign [arrival_figures $macro_clocks] low mean high
  line "macro clock min/mean/max" slow [format "%.1f / %.1f / %.1f ps" $low $mean $high]
  lassign [arrival_figures $register_clocks] low mean high
  line "register clock min/mean/max" slow [format "%.1f / %.1f / %.1f ps" $low $mean $high]
}

# ----------------------------------------------------------------------------
# Gate enables
# ----------------------------------------------------------------------------
foreach {delay corner} {max slow min fast} {
  if {$corner ni $corners || ![llength $gates]} continue
  slack_line "gate enables [dict get {max setup min hold} $delay]" {} $gate_enables $delay $corner
}

# ----------------------------------------------------------------------------
# Macro loops
# ----------------------------------------------------------------------------
set macro_inputs {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend macro_inputs $pin
    }
  }
}

if {$top eq "ctn_slice"} {
  set loads [concat [get_cells -quiet -hierarchical *stored_l2*] [get_cells -quiet -hierarchical *st_rdata*]]
  set loads [lsearch -all -inline -not -regexp [lmap cell $loads {get_full_name $cell}] {_gate|u_icg}]
  set loads [get_cells $loads]
  set read_loads $loads
  foreach {delay corner} {max slow min fast} {
    if {$corner ni $corners} continue
    slack_line "bank read to L2 and st_rdata [dict get {max setup min hold} $delay]" $macro_clocks $loads $delay $corner
    slack_line "write-back to bank inputs [dict get {max setup min hold} $delay]" {} $macro_inputs $delay $corner
  }
} else {
  set transpose [get_cells -quiet -hierarchical *g_transpose*bits*]
  set read_loads $transpose
  set selects [get_cells -quiet -hierarchical {*select_low* *select_high*}]
  set write_bus {}
  foreach pin $macro_inputs {
    if {[string match wd_in* [get_property $pin lib_pin_name]]} {
      lappend write_bus $pin
    }
  }
  foreach {delay corner} {max slow min fast} {
    if {$corner ni $corners} continue
    set kind [dict get {max setup min hold} $delay]
    slack_line "corner-turn read to transpose $kind" $macro_clocks $transpose $delay $corner
    slack_line "half select to transpose $kind" [lmap cell $selects {get_pins [get_full_name $cell]/CLK}] $transpose $delay $corner
    slack_line "write bus to macros $kind" {} $write_bus $delay $corner
    slack_line "other macro inputs $kind" {} $macro_inputs $delay $corner
  }
}

# Registers that the macros talk to: those that take read data and those
# that drive the macros' inputs
if {[info exists clock_tree_built]} {
  set read_pins [lmap cell $read_loads {get_pins [get_full_name $cell]/CLK}]
  set write_pins {}
  foreach pin [get_fanin -to $macro_inputs -startpoints_only] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "CLK" && ![string match ICG* [get_property $cell ref_name]]} {
      lappend write_pins $pin
    }
  }
  set macro_mean [lindex [arrival_figures $macro_clocks] 1]
  foreach {name pins} [list "read registers" $read_pins "write registers" $write_pins] {
    lassign [arrival_figures $pins] low mean high
    line "$name clock min/mean/max" slow [format "%.1f / %.1f / %.1f ps (%d)" $low $mean $high [llength $pins]]
    line "macro clock minus $name" slow [format "%+.1f ps" [expr {$macro_mean - $mean}]]
  }
}

foreach {delay corner} {max slow min fast} {
  if {$corner ni $corners} continue
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
  line "whole level [dict get {max setup min hold} $delay]" $corner \
    [format "%.1f ps" [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}

close $out
