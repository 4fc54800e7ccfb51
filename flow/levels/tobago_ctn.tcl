# ============================================================================
# tobago_ctn.tcl - layout settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set top                  tobago_ctn
set sdc                  constraints/tobago_ctn.sdc
set clock_ports          {clk axi_aclk}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two slice rows of 75.87 um round a spine of 119.07 um; slice columns of
# 174.312 um with a 9.99 um channel between them.
set die_width            358.614
set die_height           270.81
set utilization_target   0.56
set utilization_band     0.04

# Slices mirrored across the spine, pins facing it
set block_master         ctn_slice
set block_places {
  u_slice0 {0.0     194.94 R0}
  u_slice1 {184.302 194.94 R0}
  u_slice2 {0.0     0.0    MX}
  u_slice3 {184.302 0.0    MX}
}

# Corner-turn macros across the middle of the spine, M[0][t] (MY) facing
# M[1][t] (R0) over gap t
set macro_master         fakeram7_256x256
set macro_row_y          93.408
set macro_pair_gap       16.0
set macro_back_gap       4.0
set macro_halo           1.0
set macro_orients        {MY R0 MY R0 MY R0 MY R0}
set macro_slots {
  *u_ct_h0_t0.* *u_ct_h1_t0.*
  *u_ct_h0_t1.* *u_ct_h1_t1.*
  *u_ct_h0_t2.* *u_ct_h1_t2.*
  *u_ct_h0_t3.* *u_ct_h1_t3.*
}

# Detector bus and clock on the spine's west edge, tiles on its east edge,
# control, test, AXI clock and resets on the south edge at the channel
set pin_group_gap        2.0
set pin_spans {
  west  {80.0 190.0}
  east  {80.0 190.0}
  south {144.0 214.0}
}
set pin_groups {
  detector    {west  M6 {det_valid det_ready det_sof det_data*}}
  core_clock  {west  M6 {clk}}
  tile        {east  M6 {tile_valid tile_ready tile_last tile_data*}}
  test        {south M7 {scan_en test_mode scan_in* scan_out*}}
  axi         {south M7 {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}}
  clock_reset {south M7 {axi_aclk axi_aresetn rst_n}}
}

# Rows and taps
set tap_master           TAPCELL_ASAP7_75t_R
set tap_distance         25
set row_min_width        12.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_pin_layer     M9
set core_straps {
  M5 {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
  M6 {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
  M7 {width 0.544 spacing 0.128 pitch 10.8 offset 2.0}
  M8 {width 1.6   spacing 1.0   pitch 25.2 offset 5.0}
  M9 {width 1.6   spacing 1.0   pitch 25.2 offset 5.0}
}
# Cut pitches keep the stacked vias above M6 apart as the kit's rules want.
set core_connects {
  M1 M2 -
  M2 M5 -
  M5 M6 -
  M6 M7 0.078
  M7 M8 -
  M8 M9 0.114
}

# M5 straps over the corner-turn SRAMs; M7 straps over the slices reach
# their M6 supply pins.
set macro_grids {
  fakeram7_256x256 {
    straps   {M5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.0}}
    connects {M4 M5 - M5 M6 -}
  }
  ctn_slice {
    straps   {M7 {width 0.544 spacing 0.128 pitch 10.8 offset 2.0}}
    connects {M6 M7 0.078 M7 M8 -}
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density        0.62
set min_routing_layer    M1
set max_routing_layer    M7
set min_signal_layer     M2

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Bits 0 to 15 are the slices' chains, which the RTL wires to the ports.
set scan_chains          {clk 7 axi_aclk 1}
set scan_chain_bits      {16 17 18 19 20 21 22 23}
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_enable_port     scan_en

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The late change lies inside the slices, so the top keeps no spares.
set spare_lanes          {}
