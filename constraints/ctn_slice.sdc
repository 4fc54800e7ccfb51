# ============================================================================
# ctn_slice.sdc - constraints of the statistics slice
# ============================================================================

# Times in ps, loads in fF. MODE (or sign-off's SIGNOFF_MODE) selects func,
# the default, or shift.
if {![info exists MODE]} {
  if {[info exists ::env(MODE)]} {
    set MODE $::env(MODE)
  } elseif {[info exists SIGNOFF_MODE]} {
    set MODE $SIGNOFF_MODE
  } else {
    set MODE func
  }
}
source /opt/signoff/sdc.tcl

# The period and the port budget of the functional mode come from variables
# of the mode, Tcl or environment ones, whose defaults are release 1.0's: a
# speed grade sets CORE_PERIOD and SLICE_PORT_DELAY, in ps, and a derivative
# with other statistics memories names their cell in STATS_MACRO.
foreach {name default} {CORE_PERIOD 888.9 SLICE_PORT_DELAY 450 STATS_MACRO fakeram_256x64} {
  if {![info exists $name]} {
    set $name [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  }
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set core_period [expr {$MODE eq "shift" ? 10000.0 : double($CORE_PERIOD)}]

create_clock -name core_clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# In func the scan enable and test mode are tied off by the test controller.
if {$MODE eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The statistics memory has only a typical view, so its arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$STATS_MACRO]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$STATS_MACRO]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The block's timing views are written without drivers, which the model
# would count into every arc.
if {![info exists ::env(BLOCK_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]

set inputs  [get_ports {rst_n in_* cfg_* st_req st_write st_addr[*] st_wdata[*] scan_en test_mode scan_in[*]}]
set outputs [get_ports {out_* st_rdata[*] st_done scan_out[*]}]

# Every slice port is registered on both sides of the boundary, the chain
# ports too. The enables carry a delay although case analysis holds them.
set port_delay [expr {$MODE eq "shift" ? 3000 : $SLICE_PORT_DELAY}]

set_input_delay  {*}$outside -max $port_delay $inputs
set_input_delay  {*}$outside -min 0           $inputs
set_output_delay {*}$outside -max $port_delay $outputs
set_output_delay {*}$outside -min 0           $outputs

