# ============================================================================
# corners.tcl : stage loading at the slow and fast corners
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

set LIB_FAST [list $PLATFORM_LIB/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $SRAM_MASTERS {
  lappend LIB_FAST $PLATFORM_LIB/${master}_fast_1p32V_m55C.lib
}

set SDC_SHIFT [setting_from_env SDC_SHIFT $REPO_DIR/constraints/thebe_fbc_shift.sdc]

# Setup is repaired at the slow corner and hold at both, so every stage from
# the clock tree on times the two corners in one session. The shift mode is
# loaded beside the functional one, so that hold repair also sees the scan
# paths and the resets, which shift takes straight from their ports.
# Commands that name no scene take the first, the functional slow corner.
proc load_stage_corners {name {modes {func shift}}} {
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
  set ::STAGE_MODES $modes
  read_stage_modes
  source $::RC_FILE
  set_dont_use $::DONT_USE
  set_thread_count $::NUM_THREADS
}

# Reads the constraints of every loaded mode again, as after the clock tree.
proc read_stage_modes {} {
  read_sdc -mode func $::SDC_FUNC
  if {[lsearch -exact $::STAGE_MODES shift] < 0} {
    return
  }
  read_sdc -mode shift $::SDC_SHIFT
  if {[llength [get_scenes shift_slow]] == 0} {
    define_scene shift_slow -mode shift -liberty $::LIB_SLOW
    define_scene shift_fast -mode shift -liberty $::LIB_FAST
  }
  set_mode func
}

# Sign-off forms its corners from one nominal extraction, with every
# capacitance times 1.12 at the slow corner and 0.88 at the fast one. Each
# scene here reads the layout's extraction scaled the same way.
proc read_corner_parasitics {nominal} {
  set python [setting_from_env PYTHON_EXE python3]
  set shift [expr {[lsearch -exact $::STAGE_MODES shift] >= 0}]
  foreach corner {slow fast} {
    set scaled [file rootname $nominal]_$corner.spef
    exec $python $::REPO_DIR/scripts/corner_spef.py $corner $nominal $scaled
    read_spef -corner $corner $scaled
    if {$shift} {
      read_spef -corner shift_$corner $scaled
    }
  }
  read_stage_modes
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

# Worst and total negative slack in ns, written to reports/STAGE_slack.txt,
# with the worst hold of the shift mode where it is loaded.
proc report_stage_slack {stage} {
  lassign [corner_slack slow max] slow_wns slow_tns
  lassign [corner_slack slow min] slow_whs slow_ths
  lassign [corner_slack fast min] fast_whs fast_ths
  set header [format "%-10s %9s %10s %9s %10s %9s %10s" stage \
    slow_wns slow_tns slow_whs slow_ths fast_whs fast_ths]
  set line [format "%-10s %9.3f %10.3f %9.3f %10.3f %9.3f %10.3f" $stage \
    $slow_wns $slow_tns $slow_whs $slow_ths $fast_whs $fast_ths]
  if {[llength [get_scenes shift_fast]] > 0} {
    lassign [corner_slack shift_slow min] shift_slow_whs shift_slow_ths
    lassign [corner_slack shift_fast min] shift_fast_whs shift_fast_ths
    append header [format " %9s %9s" shift_slow_whs shift_fast_whs]
    append line [format " %9.3f %9.3f" $shift_slow_whs $shift_fast_whs]
  }
  file mkdir $::BUILD_DIR/reports
  set out [open $::BUILD_DIR/reports/${stage}_slack.txt w]
  puts $out $header
  puts $out $line
  close $out
  puts "slack (ns): $line"
}
