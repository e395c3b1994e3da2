# ============================================================================
# def_parasitics.tcl : extraction of the final layout read back from its DEF
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

set DEF  [setting_from_env DEF_FILE $BUILD_DIR/9_final.def]
set SPEF [setting_from_env DEF_SPEF $BUILD_DIR/9_final_from_def.spef]

if {![file readable $DEF]} {
  error "no routed DEF '$DEF'"
}
foreach lef $LEF_FILES {
  read_lef $lef
}
read_def $DEF
set_thread_count $NUM_THREADS

restore_cut_resistance
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $SPEF
