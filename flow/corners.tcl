# ============================================================================
# corners.tcl : stage loading at the slow and fast corners
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

set LIB_FAST [list \
  $KIT_REF/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $KIT_REF/sg13g2_sram/lib/${SRAM_MASTER}_fast_1p32V_m55C.lib]

# Setup is repaired at the slow corner and hold at both, so every stage from
# the clock tree on times the two corners in one session.
proc load_stage_corners {name} {
  foreach lef $::LEF_FILES {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::LIB_SLOW {
    read_liberty -corner slow $lib
  }
  foreach lib $::LIB_FAST {
    read_liberty -corner fast $lib
  }
  read_db $::BUILD_DIR/$name.odb
  read_sdc $::SDC_FUNC
  source $::RC_FILE
  set_dont_use $::DONT_USE
  set_thread_count $::NUM_THREADS
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------
proc corner_slack {corner path_delay} {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $path_delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $path_delay]]
  return [list $worst $total]
}

# Worst and total negative slack in ns, written to reports/STAGE_slack.txt.
proc report_stage_slack {stage} {
  lassign [corner_slack slow max] slow_wns slow_tns
  lassign [corner_slack slow min] slow_whs slow_ths
  lassign [corner_slack fast min] fast_whs fast_ths
  set line [format "%-10s %9.3f %10.3f %9.3f %10.3f %9.3f %10.3f" $stage \
    $slow_wns $slow_tns $slow_whs $slow_ths $fast_whs $fast_ths]
  file mkdir $::BUILD_DIR/reports
  set out [open $::BUILD_DIR/reports/${stage}_slack.txt w]
  puts $out [format "%-10s %9s %10s %9s %10s %9s %10s" stage \
    slow_wns slow_tns slow_whs slow_ths fast_whs fast_ths]
  puts $out $line
  close $out
  puts "slack (ns): $line"
}
