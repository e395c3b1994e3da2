# ============================================================================
# detail_place.tcl : repair, legalization and placement timing
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
load_stage 5_spares

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# The kit's Liberty limits fanout to 8, which also builds the scan_en tree.
# No length limit is set: slew and capacitance limits already buffer long
# wires, and the repair reports 1,472 um as the length below which a limit
# only adds delay, where 800 um added buffers on 425 nets.
repair_design

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_place

# ----------------------------------------------------------------------------
# Placement timing, slow corner, functional mode
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report_dir $BUILD_DIR/reports
file mkdir $report_dir
set report [open $report_dir/6_place_timing.rpt w]
puts $report "Placement timing of $DESIGN at the slow corner, written by flow/detail_place.tcl"
puts $report ""
puts $report "worst setup slack  [format %.3f [sta::worst_slack -max]] ns"
puts $report "worst hold slack   [format %.3f [sta::worst_slack -min]] ns"
puts $report "total neg. slack   [format %.3f [sta::total_negative_slack -max]] ns"
close $report

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report_dir/6_place_timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report_dir/6_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $report_dir/6_place_timing.rpt
