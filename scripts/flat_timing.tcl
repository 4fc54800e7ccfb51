# ============================================================================
# flat_timing.tcl - one corner of the assembled top, flat
# ============================================================================

# FLAT_STEP is "estimate", which writes one level's placement estimate of
# its wires, or "time", which times the assembled top in one mode.
set step    $::env(FLAT_STEP)
set corner  $::env(FLAT_CORNER)
set kit     $::env(FLOW_HOME)/platforms/asap7
set kit_lib $kit/lib/NLDM
set stats_macro fakeram_256x64
if {[info exists ::env(STATS_MACRO)] && $::env(STATS_MACRO) ne ""} {
  set stats_macro $::env(STATS_MACRO)
}

# ----------------------------------------------------------------------------
# Timing views of the corner
# ----------------------------------------------------------------------------
# The kit ships the RVT FF view of the simple gates twice, under two dates,
# so only the first file that matches is read.
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ SIMPLE INVBUF AO OA} {
    read_liberty [lindex [lsort [glob $kit_lib/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2*.lib*]] 0]
  }
}
read_liberty $kit_lib/$stats_macro.lib
read_liberty $kit_lib/fakeram7_256x256.lib

# ----------------------------------------------------------------------------
# Estimate of one level
# ----------------------------------------------------------------------------
if {$step eq "estimate"} {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach view $::env(FLAT_LEFS) {
    read_lef $view
  }
  read_def $::env(FLAT_DEF)

  # Without constraints no net is constant or a clock, so every net is
  # estimated, the scan enable's tree and the clock nets too.
  source $kit/setRC.tcl

  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  write_verilog $::env(FLAT_NETLIST)
  exit 0
}

# ----------------------------------------------------------------------------
# Assembled top
# ----------------------------------------------------------------------------
# The top holds ctn_slice as a black box; the slice's netlist defines it.
set mode $::env(FLAT_MODE)
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design -hier tobago_ctn

set slices [get_cells -filter "ref_name == ctn_slice" *]
if {[llength $slices] == 0} {
  error "the top holds no ctn_slice"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# Layouts from before the clock tree are timed with ideal clocks.
set MODE $mode
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

# The top's SDC derates only its own SRAM. Flat, the slices' banks are
# instances too, so they take the slice SDC's 10% for a typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$stats_macro]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$stats_macro]

if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without parasitics is let pass only where its net has no load or
# comes from a tie cell, since neither is timed.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unread annotation report: $annotation"
}
set open_drivers {}
set untimed 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend open_drivers $name
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] == 0 || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr untimed
  } else {
    lappend open_drivers $name
  }
}
if {$untimed + [llength $open_drivers] != $unannotated + $partial} {
  error "annotation report lists [expr {$untimed + [llength $open_drivers]}] drivers of [expr {$unannotated + $partial}]"
}

# A net across a slice's edge counts as annotated once its driver's side
# is. The side of its loads must be in the other level's file.
proc spef_nets {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set names {}
  set name_map ""
  regexp {\n\*NAME_MAP\n(.*?)\n\*(?:PORTS|POWER_NETS|GROUND_NETS|D_NET)} $text -> name_map
  foreach {-> index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $name_map] {
    dict set names $index [string map {\\ {}} $name]
  }
  set nets {}
  foreach {-> index} [regexp -all -inline -line {^\*D_NET \*(\d+) } $text] {
    dict set nets [expr {[dict exists $names $index] ? [dict get $names $index] : $index}] 1
  }
  return $nets
}

set top_nets   [spef_nets $::env(FLAT_TOP_SPEF)]
set slice_nets [spef_nets $::env(FLAT_SLICE_SPEF)]
foreach slice $slices {
  set prefix [get_full_name $slice]/
  foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
    set port [string map {\\ {}} [string range [get_full_name $pin] [string length $prefix] end]]
    set inner [get_nets -quiet [get_full_name $pin]]
    if {$inner ne "" && ![dict exists $slice_nets $port] &&
        [llength [get_pins -quiet -of_objects $inner -filter "direction == input"]]} {
      lappend open_drivers [get_full_name $pin]
    }
  }
  foreach pin [get_pins -of_objects $slice -filter "direction == output"] {
    set outer [get_nets -quiet -of_objects $pin]
    if {$outer eq ""} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $outer -filter "direction == input"] [get_ports -quiet -of_objects $outer]]
    if {[llength $loads] && ![dict exists $top_nets [string map {\\ {}} [get_full_name $outer]]]} {
      lappend open_drivers [get_full_name $pin]
    }
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

set reports $::env(FLAT_REPORTS)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/setup_${mode}_${corner}.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/hold_${mode}_${corner}.txt
# FLAT_ENDPOINTS asks for every setup endpoint below zero, one path each.
if {[info exists ::env(FLAT_ENDPOINTS)]} {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
    -format summary > $reports/endpoints_${mode}_${corner}.txt
}
set handle [open $reports/annotation_${mode}_${corner}.txt w]
puts $handle $annotation
close $handle

set problems {}
if {[llength $open_drivers]} {
  lappend problems "[llength $open_drivers] timed drivers without parasitics, first [lindex $open_drivers 0]"
}
if {$setup_wns < 0} {
  lappend problems [format "setup slack %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend problems [format "hold slack %.1f ps" $hold_wns]
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]

set handle [open $reports/figures_${mode}_${corner}.txt w]
puts $handle [format "%-6s %-8s %-6s %10.1f %12.1f %10.1f %12.1f %8d %8d  %s" \
  $verdict $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns [llength $open_drivers] $untimed \
  [join $problems ", "]]
close $handle
exit 0
