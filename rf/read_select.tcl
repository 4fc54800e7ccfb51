# ============================================================================
# read_select.tcl - placed timing of the statistics read select
# ============================================================================

source flow/common.tcl

estimate_parasitics -placement

# Every path that starts at a statistics macro's read data, by lane
set block [ord::get_db_block]
set files [llength [lsearch -all [lmap item [$block getInsts] {[$item getMaster] getName}] $macro_master]]
set report [open $::env(REPORT) w]
puts $report "Read select of $level at placement, slow corner"
puts $report ""
foreach lane {0 1} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set bank [regsub {.*u_bank([0-9]+).*} [$inst getName] {\1}]
    if {$bank * 2 / $files != $lane} continue
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
      }
    }
  }
  set path [lindex [find_timing_paths -from $pins -path_delay max -group_path_count 1] 0]
  puts $report [format "lane %d: %d read data pins, worst slack %.1f ps to %s" $lane [llength $pins] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -from [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "direction == output"] \
  -path_delay max -format full_clock_expanded -fields {fanout cap slew} >> $::env(REPORT)
