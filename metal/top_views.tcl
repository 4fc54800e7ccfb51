# ============================================================================
# top_views.tcl - closed top with the slice views of the hold
# ============================================================================

set clock_tree_built 1
source flow/common.tcl

set closed_dir [file dirname $stage_in]
read_spef $closed_dir/final.spef

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Timing with the new views
# ----------------------------------------------------------------------------
# The netlist and wires are frozen, so a miss here cannot be repaired in
# this stage and stops it.
set handle [open $reports/views_timing.txt w]
foreach corner $corners {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
    set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    puts $handle [format "top with the new slice views: %s at %s %.1f ps" \
      [dict get {max setup min hold} $delay] $corner $slack]
    if {$slack < 0} {
      close $handle
      error [format "the top misses %s at %s by %.1f ps with the new slice views" $delay $corner [expr {-$slack}]]
    }
  }
}
close $handle
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/views_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/views_hold.txt

file copy -force $closed_dir/reports/route_drc.rpt $reports/route_drc.rpt
source flow/save.tcl
