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

# Resistance of each cut layer as the technology LEF gives it, in ohms.
proc restore_cut_resistance {} {
  set channel [open $::TECH_LEF]
  set layer ""
  set type ""
  set restored 0
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        set type ""
      }
      TYPE {
        set type [lindex $words 1]
      }
      RESISTANCE {
        if {$type eq "CUT" && [string is double -strict [lindex $words 1]]} {
          [[ord::get_db_tech] findLayer $layer] setResistance [lindex $words 1]
          incr restored
        }
      }
    }
  }
  close $channel
  if {$restored == 0} {
    error "no cut layer resistance in $::TECH_LEF"
  }
  return $restored
}

proc save_stage {name} {
  write_db  $::BUILD_DIR/$name.odb
  write_def $::BUILD_DIR/$name.def
}

# The final DEF lists each net's paths in connected order, since OpenROAD's
# reader keeps the router's order and its extraction split a tie net on it.
proc save_final_stage {} {
  save_stage 9_final
  puts [exec [setting_from_env PYTHON_EXE python3] [file join $::REPO_DIR scripts def_route_order.py] \
    $::BUILD_DIR/9_final.def $::BUILD_DIR/9_final.def]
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
