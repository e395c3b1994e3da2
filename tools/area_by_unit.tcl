# ============================================================================
# area_by_unit.tcl : cell area by unit, from a synthesis with units kept
# ============================================================================

lassign $argv out_dir threads sdc_file top
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set defines {}
if {$top eq "thebe_fbc_qhd"} {
    set defines {-define FBC_QHD}
}

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set srams    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries, as the flat synthesis
# ----------------------------------------------------------------------------

set dont_use {
    sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_IOPad*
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

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator .
set_reset_inputs {rst_n hresetn}

# ----------------------------------------------------------------------------
# Units kept apart
# ----------------------------------------------------------------------------

# Logic is not optimised across the kept borders, so the sum runs a little
# above the flat synthesis.
set_keep_hierarchy {
    fbc_pixel_in fbc_row_buffer fbc_code_core fbc_transform fbc_coef_regfile
    fbc_level_search fbc_level_eval fbc_packer fbc_line_store fbc_ahb_regs fbc_cdc
}

read_rtl -top $top {*}$defines {*}$rtl_files
link_design $top

set timed_reset_inputs 1
read_sdc -read_dir /opt/signoff $sdc_file

set_clock_gating -cells sg13g2_slgcp_1
set_tie_cells -per_port
synthesize

report_cell_usage       > $out_dir/units.rpt
report_design_area      > $out_dir/area.rpt
