# ============================================================================
# tobago_ctn_lp.tcl - layout settings of the top with gated macro clocks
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
# 174.312 um with a 9.72 um channel between them.
set die_width            358.614
set die_height           270.81
set utilization_target   0.56
set utilization_band     0.04

# Slices mirrored across the spine, pins facing it. The east column stands
# on a multiple of 0.432 um, the least common step of the sites and the M5
# tracks, so that the slices' pins lie on the top's tracks.
set block_master         ctn_slice
set block_places {
  u_slice0 {0.0     194.94 R0}
  u_slice1 {184.032 194.94 R0}
  u_slice2 {0.0     0.0    MX}
  u_slice3 {184.032 0.0    MX}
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
  M8 {width 1.6   spacing 1.0   pitch 5.2  offset 1.0}
  M9 {width 1.6   spacing 1.0   pitch 5.2  offset 1.0}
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

# M5 straps over the corner-turn SRAMs reach their M4 supply pins. The core
# straps stop half a micron from an SRAM, so that the rail of the last row
# beside it still gets its vias. With the rows' halo of 1 um, that rail lay
# in the grid's halo and fed a row of buffers from 38 um away (16 mV).
# M7 straps over the slices reach their M6 supply pins at twice the core's
# density, since these crossings carry each slice's whole current.
set macro_grids {
  fakeram7_256x256 {
    halo     0.5
    straps   {M5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.0}}
    connects {M4 M5 - M5 M6 -}
  }
  ctn_slice {
    straps   {M7 {width 0.544 spacing 0.128 pitch 5.4 offset 2.0}}
    connects {M6 M7 0.078 M7 M8 -}
  }
}

# The top is fed at flip-chip bumps, each rail's 50 um apart, in a row over
# each SRAM row: the slices' bank rows and the corner-turn row. The rails
# alternate along a row, which is centred on the die. Each bump is a row of
# points along its rail's M9 straps under a 16 um pad. The slice's own
# analysis is fed where the top's M7 straps cross its M6 pins.
set bump_pitch           50.0
set bump_pad             16.0
set bump_point_step      2.0
set bump_rows            {21.03 135.408 249.78}
set block_supply_instance u_slice0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density        0.62

# The tile output register, its gate and the flags beside it stay in the
# east pair gap and the strips round it. Spread along the spine, the gate
# needed a deep tree and reached tile_ready's late edge 270 ps early.
# The drain counters and buffer flags join them, since each takes
# tile_ready into its enable. Left to the placer, they sat 190 um west
# with the word select that they drive, and tile_ready's wire to them cost
# the top its margin.
set placement_regions {
  tile_output {
    {302.0 76.87 358.614 193.94}
    {u_tile_reader.tile_data* u_tile_reader.u_output_gate.u_icg u_tile_reader.tile_valid* u_tile_reader.tile_last*
     u_tile_reader.drain_word* u_tile_reader.drain_buffer* u_tile_reader.drain_quad* u_tile_reader.buffer_full*
     u_tile_reader.tile_sent*}
  }
}
set min_routing_layer    M1
set max_routing_layer    M7
set min_signal_layer     M2

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
set clock_gate_buffer    BUFx4f_ASAP7_75t_R

# axi_clk is brought to core_clk's arrival, since the two share paths.
set clock_balance        {axi_clk core_clk}
set clock_delay_buffer   BUFx4f_ASAP7_75t_R

# Extraction took 11 ps of hold from a crossing into axi_clk at the fast
# corner, where the delay chain and the tree part, and up to 40 ps of setup
# from the long crossings between the AXI slave and the registers.
set setup_margin         40
set hold_margin          15
# Fill goes in after routing, decap cells first. Their M1 can meet a route,
# which the router mends afterwards. The placer matches each gap's threshold
# implant, so every flavour is given.
set fill_cells {
  DECAPx10_ASAP7_75t_R  DECAPx6_ASAP7_75t_R  DECAPx4_ASAP7_75t_R  DECAPx2_ASAP7_75t_R  DECAPx1_ASAP7_75t_R
  DECAPx10_ASAP7_75t_L  DECAPx6_ASAP7_75t_L  DECAPx4_ASAP7_75t_L  DECAPx2_ASAP7_75t_L  DECAPx1_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
  FILLER_ASAP7_75t_R    FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L    FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL   FILLERxp5_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Bits 0 to 15 are the slices' chains, which the RTL wires to the ports.
set scan_chains          {clk 7 axi_aclk 1}
set scan_chain_bits      {16 17 18 19 20 21 22 23}
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_enable_port     scan_en

# Test ports and the values at which the functional mode holds them
set constant_ports       {scan_en 0 test_mode 0}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The late change lies inside the slices, so the top keeps no spares.
set spare_lanes          {}
