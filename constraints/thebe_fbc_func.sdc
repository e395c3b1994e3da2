# ============================================================================
# thebe_fbc_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# core clock, 120 MHz
create_clock -name clk -period 8.333 [get_ports clk]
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

# Chains 0 to 7 shift on clk and chain 8 on hclk.
set_input_delay  {*}$clk_reference  -max 2.0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$clk_reference  -min 0.0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$clk_reference  -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_reference  -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$hclk_reference -max 2.0 [get_ports scan_in[8]]
set_input_delay  {*}$hclk_reference -min 0.0 [get_ports scan_in[8]]
set_output_delay {*}$hclk_reference -max 2.0 [get_ports scan_out[8]]
set_output_delay {*}$hclk_reference -min 0.0 [get_ports scan_out[8]]

# scan_en also reaches the hclk chain.
set_input_delay  {*}$hclk_reference -max 2.0 -add_delay [get_ports scan_en]
set_input_delay  {*}$hclk_reference -min 0.0 -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Synthesis sets timed_reset_inputs and times rst_n and scan_mode to clk,
# because it gates no enable of a register whose clear an exception reaches,
# and every clk clear comes through the scan bypass. The 2.0 ns budget is
# tighter than the bound, which layout and sign-off keep.
if {[info exists ::timed_reset_inputs] && $::timed_reset_inputs} {
    set_input_delay {*}$clk_reference -max 2.0 [get_ports {rst_n scan_mode}]
    set_input_delay {*}$clk_reference -min 0.0 [get_ports {rst_n scan_mode}]
} else {
    # rst_n is asynchronous and reaches only the core reset synchronizer and
    # its scan bypass, so its delay is bounded instead of timed to a clock.
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]

    # scan_mode is static in functional operation and only selects the reset
    # bypass, so its delay is bounded instead of timed to a clock.
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_mode]
}

# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# A static select has no hold requirement.
set_false_path -hold -from [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Status requests and the busy level enter two-stage synchronizers on hclk,
# so the delay is bounded to keep the handshake latency.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Synchronizer inputs have no hold requirement across asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Configuration requests, hresetn and the held configuration enter the clk
# domain through synchronizers or under the handshake, so the delay is bounded
# to stay within the synchronizer delay.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Synchronizer inputs have no hold requirement across asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
