# ============================================================================
# check_place_faults.sdc - slice constraints with two faults for the check
# ============================================================================

source constraints/ctn_slice.sdc

# A port that the slice does not have
set_input_delay -clock core_clk 100 [get_ports cfg_gain]

# An output left without its delay
unset_output_delay -clock core_clk [get_ports st_done]
