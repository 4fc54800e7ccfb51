# ============================================================================
# ctn_slice_lp.tcl - layout settings of the slice with gated macro clocks
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set top                  ctn_slice
set sdc                  constraints/ctn_slice.sdc
set clock_ports          {clk}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set vt_order             {RVT LVT SLVT}
set slvt_share_max       0.32

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set die_width            174.312
set die_height           75.87
set utilization_target   0.56
set utilization_band     0.04

# Statistics banks along the north edge, as facing pairs (MY, R0)
set macro_master         fakeram_256x64
set macro_row_y          north
set macro_pair_gap       9.0
set macro_back_gap       1.512
set macro_halo           1.0
set macro_orients        {MY R0 MY R0 MY R0 MY R0}

# Pins on the spine-facing edge, by interface, west to east
set pin_group_gap        2.0
set pin_spans            {south {4.0 170.312}}
set pin_groups {
  lane_input    {south M5 {in_valid in_entry* in_power*}}
  lane_output   {south M5 {out_valid out_code* out_clip*}}
  clock_reset   {south M5 {clk rst_n}}
  configuration {south M5 {cfg_*}}
  statistics    {south M5 {st_req st_write st_addr* st_wdata* st_rdata* st_done}}
  test          {south M5 {scan_en test_mode scan_in* scan_out*}}
}

# Rows and taps
set tap_master           TAPCELL_ASAP7_75t_R
set tap_distance         25
set row_min_width        14.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_pin_layer     M6
set core_straps {
  M5 {width 0.12  spacing 0.072 pitch 5.4 offset 0.300}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
set core_connects {
  M1 M2 -
  M2 M5 -
  M5 M6 -
}

# M5 straps over the SRAMs reach their M4 supply pins.
set macro_grids {
  fakeram_256x64 {
    straps   {M5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.0}}
    connects {M4 M5 - M5 M6 -}
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density        0.62
set placement_regions    {}
set min_routing_layer    M1
set max_routing_layer    M6
set min_signal_layer     M2

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
set clock_gate_buffer    BUFx4f_ASAP7_75t_R
set clock_balance        {}
# The lanes' adder chains meet the period within a few ps, and extraction
# took 24 ps from the global-route estimate of one.
set setup_margin         30
set hold_margin          10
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
set scan_chains          {clk 4}
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_enable_port     scan_en

# Test ports and the values at which the functional mode holds them
set constant_ports       {scan_en 0 test_mode 0}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One group beside each lane's statistics write enable (banks 0-3, 4-7)
set spare_lanes          {{0 1 2 3} {4 5 6 7}}
set spare_gates          {NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 INVx1_ASAP7_75t_R 4 AND2x2_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2}
set spare_flops          {DFFHQNx1_ASAP7_75t_R 4}
