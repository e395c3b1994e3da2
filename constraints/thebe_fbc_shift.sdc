# ============================================================================
# thebe_fbc_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# both clocks come from the tester at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold  0.6 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Shift mode holds the reset bypass and every scan enable on, so the tester
# owns both resets and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clk_inputs   [get_ports {rst_n pix_valid pix_sof pix_data[*] fm_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs  [get_ports {pix_ready fm_valid fm_last fm_addr[*] fm_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set hclk_inputs  [get_ports {hresetn ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*] scan_in[8]}]
set hclk_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[8]}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat [get_ports {clk hclk scan_mode scan_en}] $clk_inputs $hclk_inputs]
set_load 0.020 [concat $clk_outputs $hclk_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Ports on clk (chains 0 to 7)
# ----------------------------------------------------------------------------

set clk_reference [at_mean_arrival clk]

set_input_delay  {*}$clk_reference -max 10.0 $clk_inputs
set_input_delay  {*}$clk_reference -min 0.0  $clk_inputs
set_output_delay {*}$clk_reference -max 10.0 $clk_outputs
set_output_delay {*}$clk_reference -min 0.0  $clk_outputs

# ----------------------------------------------------------------------------
# Ports on hclk (chain 8)
# ----------------------------------------------------------------------------

set hclk_reference [at_mean_arrival hclk]

set_input_delay  {*}$hclk_reference -max 10.0 $hclk_inputs
set_input_delay  {*}$hclk_reference -min 0.0  $hclk_inputs
set_output_delay {*}$hclk_reference -max 10.0 $hclk_outputs
set_output_delay {*}$hclk_reference -min 0.0  $hclk_outputs

# ----------------------------------------------------------------------------
# Bypassed resets
# ----------------------------------------------------------------------------

# With both synchronizers bypassed, hresetn also clears and feeds clk flops
# (fabric_rst_n_core). The tester runs both clocks on one 40 ns cycle and moves
# the resets within 10 ns of its edge, so hresetn has the same budget against
# clk. rst_n reaches clk flops alone and is timed with the other clk inputs.
set_input_delay  {*}$clk_reference -max 10.0 -add_delay [get_ports hresetn]
set_input_delay  {*}$clk_reference -min 0.0  -add_delay [get_ports hresetn]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# First stages of the synchronizers on each side, and the clk copy of the
# held configuration. Every flop loads its scan input in shift, so these
# functional crossings carry no test data. Their delay is bounded as in
# functional mode.
set hclk_sync_inputs [get_pins {
    u_cdc.u_sync_busy.stage1_q*/D
    u_cdc.u_sync_running.stage1_q*/D
    u_cdc.u_sync_cfg_ack.stage1_q*/D
    u_cdc.u_sync_size_err_req.stage1_q*/D
    u_cdc.u_sync_frame_err_req.stage1_q*/D
    u_cdc.u_sync_frame_done_req.stage1_q*/D
    u_cdc.u_sync_input_stall_req.stage1_q*/D
}]
set clk_sync_inputs [get_pins {
    u_cdc.u_sync_cfg_req.stage1_q*/D
    u_cdc.u_sync_size_err_ack.stage1_q*/D
    u_cdc.u_sync_frame_err_ack.stage1_q*/D
    u_cdc.u_sync_frame_done_ack.stage1_q*/D
    u_cdc.u_sync_input_stall_ack.stage1_q*/D
    u_cdc.copy_enable_q*/D
    u_cdc.copy_width_q*/D
    u_cdc.copy_height_q*/D
}]

# Status requests, acknowledges and the busy and running levels, bounded as
# in the functional mode of the 140 MHz grade, whose 7.0 ns also keeps the
# 8.0 ns of the 120 MHz grade.
set_max_delay 7.0 -ignore_clock_latency -from [all_registers -clock clk] -to $hclk_sync_inputs
# No crossing is sampled in shift, so no hold check applies.
set_false_path -hold -from [all_registers -clock clk] -to $hclk_sync_inputs

# Configuration requests, acknowledges and the held configuration, bounded
# as in the functional mode of the 140 MHz grade.
set_max_delay 7.0 -ignore_clock_latency -from [all_registers -clock hclk] -to $clk_sync_inputs
# No crossing is sampled in shift, so no hold check applies.
set_false_path -hold -from [all_registers -clock hclk] -to $clk_sync_inputs
