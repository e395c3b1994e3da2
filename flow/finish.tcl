# ============================================================================
# finish.tcl : antenna check, fill, supplies and final views
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
load_stage_corners 8_eco
set ::clock_tree_built 1
read_stage_modes

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set ANTENNA_DIODE    sg13g2_antennanp
set FILL_MASTERS     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set CHIP_LAYER       TopMetal2

set report_dir $BUILD_DIR/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The router mends most antennas itself. Any left are given diodes and the
# touched nets are routed again.
set antennas [check_antennas -report_file $report_dir/9_antenna.rpt]
if {$antennas > 0} {
  repair_antennas $ANTENNA_DIODE
  detailed_placement
  detailed_route \
    -output_drc $report_dir/9_route_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer $MAX_ROUTING_LAYER \
    -verbose 1
  set antennas [check_antennas -report_file $report_dir/9_antenna.rpt]
}
puts "antenna violations: $antennas"

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
# Decap cells are left out, because their Metal1 breaks the kit's M1.b
# spacing next to routed wires.
filler_placement $FILL_MASTERS
global_connect
check_placement -verbose

# The chip owns TopMetal2, so no supply wire or pin of the block may use it.
set chip_layer [[ord::get_db_tech] findLayer $CHIP_LAYER]
set chip_shapes 0
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $chip_layer} {
        incr chip_shapes
      }
    }
  }
}
foreach port [[ord::get_db_block] getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $chip_layer} {
        incr chip_shapes
      }
    }
  }
}
if {$chip_shapes > 0} {
  error "$chip_shapes shapes on $CHIP_LAYER"
}

save_final_stage
write_verilog -remove_cells $FILL_MASTERS $BUILD_DIR/9_final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
restore_cut_resistance
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $BUILD_DIR/9_final.spef
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read, so they are read again
# after the parasitics.
read_corner_parasitics $BUILD_DIR/9_final.spef

report_stage_slack 9_final
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/9_final_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 \
  >> $report_dir/9_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $report_dir/9_final_timing.rpt
report_design_area
