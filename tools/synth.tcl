# ============================================================================
# synth.tcl - gatesyn synthesis of one level
# ============================================================================

set top       $::env(TOP)
set out_dir   $::env(OUT_DIR)
set kit_lib   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_lef   $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner, RVT first; LVT and SLVT are there for the late paths.
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ SIMPLE INVBUF AO OA} {
    read_liberty [glob $kit_lib/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach view $::env(SYNTH_LIBS) {
  read_liberty $view
}

read_lef $kit_lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $::env(SYNTH_LEFS) {
  read_lef $view
}

# The kit's small cells crowd the pin tracks, DFFHQx4 has no scan twin, and
# scan flops and extra clock gates are put in by the layout flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* DFFASRHQN*}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep the names and values of the RTL, so that the reset and
# equivalence checks of sign-off can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach box $::env(BLACK_BOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/synth_stages

report_results              > $out_dir/reports/synth_results.txt
report_cell_usage           > $out_dir/reports/synth_cells.txt
report_estimate             > $out_dir/reports/synth_estimate.txt
report_checks -path_count 5 > $out_dir/reports/synth_checks.txt

write_netlist $out_dir/synth.v
