# ============================================================================
# synth.tcl : flat synthesis of either product at the slow corner
# ============================================================================

lassign $argv out_dir threads sdc_file top
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

# thebe_fbc_qhd is the same RTL with the define FBC_QHD
set defines {}
if {$top eq "thebe_fbc_qhd"} {
    set defines {-define FBC_QHD}
}

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set srams    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Scan flops are swapped in after the floorplan and lgcp has no test enable.
# Tri-state, delay, fill, decap, antenna and keeper cells are for layout only.
set dont_use {
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_dl*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_decap_*
    sg13g2_fill_*
    sg13g2_IOPad*
}

read_liberty -dont_use $dont_use $cell_lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

read_lef -tech    $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef -library $kit/sg13g2_sram/lef/$sram.lef
}

# ----------------------------------------------------------------------------
# Design rules and register policy
# ----------------------------------------------------------------------------

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator .
set_reset_inputs {rst_n hresetn}

read_rtl -top $top {*}$defines {*}$rtl_files
link_design $top

# gatesyn gates no enable behind a clear that an SDC exception reaches, and
# the core reset comes through the scan bypass from rst_n and scan_mode. The
# functional SDC times both to clk when this is set.
set timed_reset_inputs 1
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Clock gating and synthesis
# ----------------------------------------------------------------------------

set_clock_gating -cells sg13g2_slgcp_1
set_tie_cells -per_port

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                          > $out_dir/results.rpt
report_estimate                         > $out_dir/estimate.rpt
report_cell_usage -flat                 > $out_dir/cells.rpt
report_design_area                      > $out_dir/area.rpt
report_checks -path_count 20 -digits 3  > $out_dir/paths.rpt
report_checks -path_count 20 -format end -digits 3 > $out_dir/endpoints.rpt

foreach clock {clk hclk} {
    report_checks -to [all_registers -clock $clock -data_pins] -format end -digits 3 >> $out_dir/clock_slack.rpt
}
report_worst_slack -max -digits 3       > $out_dir/slack.rpt

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------

# Buffers and tie cells are left out of the logic count, as sign-off counts.
set counts {logic 0 buffers 0 ties 0 macros 0}
set logic_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } else {
        dict incr counts logic
        set logic_area [expr {$logic_area + [get_property $cell area]}]
    }
}

set summary [open $out_dir/summary.rpt w]
dict for {kind count} $counts {
    puts $summary [format "%-20s %10d" "$kind cells" $count]
}
puts $summary [format "%-20s %10.1f" "logic area (um2)" $logic_area]
close $summary
