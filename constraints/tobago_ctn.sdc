# ============================================================================
# tobago_ctn.sdc - constraints of the top level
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

# The periods of the functional mode and the reset bound come from variables
# of the mode, Tcl or environment ones, whose defaults are release 1.0's: a
# speed grade sets CORE_PERIOD and AXI_PERIOD, in ps. The reset bound is one
# core period unless RESET_BOUND says otherwise.
foreach {name default} {CORE_PERIOD 888.9 AXI_PERIOD 1777.8} {
  if {![info exists $name]} {
    set $name [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  }
}
if {![info exists RESET_BOUND]} {
  set RESET_BOUND [expr {[info exists ::env(RESET_BOUND)] ? $::env(RESET_BOUND) : $CORE_PERIOD}]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# axi_clk is divided from core_clk outside the block, with its rising edges
# on every other core_clk rising edge, so the two are timed as one family.
set core_period [expr {$MODE eq "shift" ? 10000.0 : double($CORE_PERIOD)}]
set axi_period  [expr {$MODE eq "shift" ? 10000.0 : double($AXI_PERIOD)}]

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name axi_clk  -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_aclk]

set_clock_uncertainty -setup 27 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk axi_clk}]

# Between the two clocks another 25 ps covers the chip's skew between the
# clock ports.
set_clock_uncertainty -setup 52 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 52 -from [get_clocks axi_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold  33 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold  33 -from [get_clocks axi_clk]  -to [get_clocks core_clk]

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

# The corner-turn SRAM has only a typical view, so its arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports {tile_valid tile_data[*] tile_last}]

# ----------------------------------------------------------------------------
# Detector input and tile output (core_clk)
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

set det_inputs  [get_ports {det_valid det_data[*] det_sof}]
set det_outputs [get_ports det_ready]
set tile_inputs  [get_ports tile_ready]
set tile_outputs [get_ports {tile_valid tile_data[*] tile_last}]

set det_delay  [expr {$MODE eq "shift" ? 3000 : 360}]
set tile_delay [expr {$MODE eq "shift" ? 3000 : 450}]

set_input_delay  {*}$core_outside -max $det_delay  $det_inputs
set_input_delay  {*}$core_outside -min 0           $det_inputs
set_output_delay {*}$core_outside -max $det_delay  $det_outputs
set_output_delay {*}$core_outside -min 0           $det_outputs
set_input_delay  {*}$core_outside -max $tile_delay $tile_inputs
set_input_delay  {*}$core_outside -min 0           $tile_inputs
set_output_delay {*}$core_outside -max $tile_delay $tile_outputs
set_output_delay {*}$core_outside -min 0           $tile_outputs

# ----------------------------------------------------------------------------
# AXI4-Lite control (axi_clk)
# ----------------------------------------------------------------------------
set axi_outside [at_mean_arrival axi_clk]

set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                            s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

set axi_delay [expr {$MODE eq "shift" ? 3000 : 890}]

set_input_delay  {*}$axi_outside -max $axi_delay $axi_inputs
set_input_delay  {*}$axi_outside -min 0          $axi_inputs
set_output_delay {*}$axi_outside -max $axi_delay $axi_outputs
set_output_delay {*}$axi_outside -min 0          $axi_outputs

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------
# Chain 23 is the axi_clk chain; the others are core_clk chains, 0 to 15
# through the slices. In func the chain ports carry no data and the scan
# muxes are held by case analysis, so a nominal 100 ps stands in.
set test_delay [expr {$MODE eq "shift" ? 3000 : 100}]

set core_scan_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set core_scan_inputs  [lsearch -all -inline -not -exact $core_scan_inputs [get_ports {scan_in[23]}]]
set core_scan_outputs [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] [get_ports {scan_out[23]}]]

set_input_delay  {*}$core_outside -max $test_delay $core_scan_inputs
set_input_delay  {*}$core_outside -min 0           $core_scan_inputs
set_output_delay {*}$core_outside -max $test_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0           $core_scan_outputs
set_input_delay  {*}$axi_outside  -max $test_delay [get_ports {scan_in[23]}]
set_input_delay  {*}$axi_outside  -min 0           [get_ports {scan_in[23]}]
set_output_delay {*}$axi_outside  -max $test_delay [get_ports {scan_out[23]}]
set_output_delay {*}$axi_outside  -min 0           [get_ports {scan_out[23]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asserted asynchronously into their synchronizers. The
# bound keeps each within one core period of its synchronizer; hold is not
# checked because the release is synchronized. In shift, where test_mode
# bypasses the synchronizers, they are ordinary inputs.
if {$MODE eq "shift"} {
  set_input_delay {*}$core_outside -max 3000 [get_ports rst_n]
  set_input_delay {*}$core_outside -min 0    [get_ports rst_n]
  set_input_delay {*}$axi_outside  -max 3000 [get_ports axi_aresetn]
  set_input_delay {*}$axi_outside  -min 0    [get_ports axi_aresetn]
} else {
  set_max_delay $RESET_BOUND -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay $RESET_BOUND -ignore_clock_latency -from [get_ports axi_aresetn]
  set_false_path -hold -from [get_ports axi_aresetn]
}
