# ============================================================================
# thebe_fbc_func_140.sdc : functional mode, 140 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# core clock, 140 MHz
create_clock -name clk -period 7.143 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# fabric clock, 50 MHz, asynchronous to clk
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold  0.6 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set pixel_inputs   [get_ports {pix_valid pix_sof pix_data[*]}]
set pixel_outputs  [get_ports pix_ready]
set memory_inputs  [get_ports fm_ready]
set memory_outputs [get_ports {fm_valid fm_last fm_addr[*] fm_data[*]}]
set ahb_inputs     [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set ahb_outputs    [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set other_inputs   [get_ports {clk hclk rst_n hresetn scan_mode scan_en scan_in[*]}]
set other_outputs  [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $pixel_inputs $memory_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $ahb_inputs $other_inputs]

set_load 0.010 $pixel_outputs
set_load 0.040 $memory_outputs
set_load 0.020 [concat $ahb_outputs $other_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Pixel port (clk)
# ----------------------------------------------------------------------------

set clk_reference [at_mean_arrival clk]

set_input_delay  {*}$clk_reference -max 3.3 $pixel_inputs
set_input_delay  {*}$clk_reference -min 0.0 $pixel_inputs
set_output_delay {*}$clk_reference -max 3.3 $pixel_outputs
set_output_delay {*}$clk_reference -min 0.0 $pixel_outputs

# ----------------------------------------------------------------------------
# Frame-memory port (clk)
# ----------------------------------------------------------------------------

set_input_delay  {*}$clk_reference -max 4.2 $memory_inputs
set_input_delay  {*}$clk_reference -min 0.0 $memory_inputs
set_output_delay {*}$clk_reference -max 4.2 $memory_outputs
set_output_delay {*}$clk_reference -min 0.0 $memory_outputs

# ----------------------------------------------------------------------------
# AHB-Lite slave (hclk)
# ----------------------------------------------------------------------------

set hclk_reference [at_mean_arrival hclk]

set_input_delay  {*}$hclk_reference -max 9.0 $ahb_inputs
set_input_delay  {*}$hclk_reference -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_reference -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_reference -min 0.0 $ahb_outputs

# The bus releases hresetn on an hclk edge, so its release is timed by the
# recovery and removal checks of the fabric flops like any AHB input.
set_input_delay  {*}$hclk_reference -max 2.0 [get_ports hresetn]
set_input_delay  {*}$hclk_reference -min 0.0 [get_ports hresetn]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# Chains 0 to 7 shift on clk and chain 8 on hclk. The shift mode holds
# scan_en at 1, so only this mode times its change between shift and
# capture. The specification gives the test group a 2.0 ns budget in this
# mode, so scan_en keeps it at 140 MHz against clk, the clock of eight of the
# nine chains.
set_input_delay  {*}$clk_reference  -max 2.0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$clk_reference  -min 0.0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$clk_reference  -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_reference  -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$hclk_reference -max 2.0 [get_ports scan_in[8]]
set_input_delay  {*}$hclk_reference -min 0.0 [get_ports scan_in[8]]
set_output_delay {*}$hclk_reference -max 2.0 [get_ports scan_out[8]]
set_output_delay {*}$hclk_reference -min 0.0 [get_ports scan_out[8]]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Synthesis sets timed_reset_inputs. It gates no enable of a register whose
# clear an exception reaches, and every clk clear comes through the scan
# bypass, so it times rst_n and scan_mode to clk instead. Its register names
# differ from the mapped flops', so it bounds the crossings by clock pairs.
# Layout and sign-off take the narrower exceptions.
set in_synthesis [expr {[info exists ::timed_reset_inputs] && $::timed_reset_inputs}]

if {$in_synthesis} {
    set_input_delay {*}$clk_reference -max 2.0 [get_ports {rst_n scan_mode}]
    set_input_delay {*}$clk_reference -min 0.0 [get_ports {rst_n scan_mode}]
} else {
    # scan_mode is 0 throughout functional operation and changes only while
    # both clocks stand, so the reset bypass is held on its functional input.
    set_case_analysis 0 [get_ports scan_mode]

    set core_reset_clears   [get_pins {u_core_reset_sync.stage1_q*/RESET_B u_core_reset_sync.stage2_q*/RESET_B}]
    set fabric_reset_clears [get_pins {u_fabric_reset_sync.stage1_q*/RESET_B u_fabric_reset_sync.stage2_q*/RESET_B}]

    # rst_n is asserted asynchronously and released through the core reset
    # synchronizer, whose two clears are its only loads with scan_mode at 0.
    # 7.0 ns is under one clk period of 7.143 ns, so a release reaches both
    # stages before the next edge but one.
    set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_clears
    # An asynchronous assertion has no hold requirement.
    set_false_path -hold -from [get_ports rst_n] -to $core_reset_clears

    # The hclk budget of hresetn times the fabric flops. Its path into the
    # clk domain ends at the fabric reset synchronizer, so that delay is
    # bounded, at 7.0 ns as every crossing of this grade.
    set_max_delay 7.0 -ignore_clock_latency -from [get_ports hresetn] -to $fabric_reset_clears
    # The synchronizer takes an asynchronous assertion, which has no hold requirement.
    set_false_path -hold -from [get_ports hresetn] -to $fabric_reset_clears
}

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

if {$in_synthesis} {
    # Every path between the clocks is bounded in synthesis.
    set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
    # Crossings have no hold requirement across asynchronous clocks.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
    # Every path between the clocks is bounded in synthesis.
    set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
    # Crossings have no hold requirement across asynchronous clocks.
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
    # An asynchronous assertion or a static select has no hold requirement.
    set_false_path -hold -from [get_ports {rst_n scan_mode}]
} else {
    # First stages of the synchronizers on each side, and the clk copy of
    # the held configuration, which loads only on the synchronized request.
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

    # Status requests, acknowledges and the busy and running levels enter
    # two-stage synchronizers, so the delay is bounded to keep the handshake
    # latency. At 7.0 ns the crossing takes less than the 8.0 ns that the
    # latencies of the specification count.
    set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to $hclk_sync_inputs
    # Synchronizer inputs have no hold requirement across asynchronous clocks.
    set_false_path -hold -from [get_clocks clk] -to $hclk_sync_inputs

    # Configuration requests and acknowledges enter two-stage synchronizers,
    # and the held configuration settles within the bound, before the
    # synchronized request that loads it can be seen. 7.0 ns is under one
    # clk period of 7.143 ns, and the request is seen two clk edges later.
    set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -to $clk_sync_inputs
    # Synchronizer and held-data inputs have no hold requirement across asynchronous clocks.
    set_false_path -hold -from [get_clocks hclk] -to $clk_sync_inputs

    # The tester moves scan_en against clk, and its budget times the eight
    # clk chains and their clock gates. Its arrival at chain 8 on hclk is a
    # crossing, bounded like the others, which is tighter than a 2.0 ns
    # budget against hclk would be. The bound counts from the port's
    # arrival, which carries the clk insertion delay of the register that
    # the port delay refers to, so chain 8 has its own scan_en branch.
    set_max_delay 7.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
    # A crossing has no hold requirement.
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]
}
