# ============================================================================
# common.tcl - views, design and constraints that every stage loads
# ============================================================================

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set stage_in   $::env(STAGE_IN)
set stage_out  $::env(STAGE_OUT)
set kit        $::env(FLOW_HOME)/platforms/asap7
set kit_lib    $kit/lib/NLDM

source flow/levels/$level.tcl

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
# A database holds its own views; a netlist or a DEF needs them read.
set from_db [string match *.odb $stage_in]
if {!$from_db} {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach view $::env(MACRO_LEFS) {
    read_lef $view
  }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# CORNERS is "slow" for the placement steps, "slow fast" for reports and one
# corner a session for the views of a block.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
define_corners {*}$corners

foreach corner $corners {
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  # The kit ships the RVT FF view of the simple gates twice, under two
  # dates, so only the first file that matches is read.
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ SIMPLE INVBUF AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $kit_lib/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2*.lib*]] 0]
    }
  }
  foreach view $::env(MACRO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $view
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$from_db} {
  read_db $stage_in
} elseif {[string match *.def $stage_in]} {
  read_def $stage_in
} else {
  read_verilog $stage_in
  link_design $top
}

# SDC_FILE replaces the level's constraints, as for the checks' own tests.
if {[info exists ::env(SDC_FILE)]} {
  set sdc $::env(SDC_FILE)
}
# A stage behind the tree sets clock_tree_built first, so that the port
# delays count from the registers' mean clock arrival.
read_sdc $sdc
if {[info exists clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $kit/setRC.tcl

# ESTIMATES names the router's own settings that make its estimates follow
# extraction.
if {[info exists ::env(ESTIMATES)]} {
  source $::env(ESTIMATES)
}

# Scan flops may be resized; only their plain twins and the kit's crowded
# small cells stay barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQ* DFFLQ* DHL* DLL* DFFASRHQN*}

# A level's kept cells (kept_cells) and the nets that they drive stay as
# they are through every repair. The flag is set in each session, since the
# steps that edit a DEF lose it.
if {[info exists kept_cells]} {
  set kept [get_cells $kept_cells]
  set_dont_touch $kept
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $kept -filter "direction == output"]]
}
