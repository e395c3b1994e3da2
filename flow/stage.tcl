# ============================================================================
# stage.tcl : loading and saving of layout stages
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

proc read_kit_views {} {
  foreach lef $::LEF_FILES {
    read_lef $lef
  }
  foreach lib $::LIB_SLOW {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_kit_views
  read_db $::BUILD_DIR/$name.odb
  read_sdc $::SDC_FUNC
  source $::RC_FILE
  set_dont_use $::DONT_USE
  set_thread_count $::NUM_THREADS
}

proc save_stage {name} {
  write_db  $::BUILD_DIR/$name.odb
  write_def $::BUILD_DIR/$name.def
}

proc find_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
