# ============================================================================
# regfile_report.tcl : register-file clock gating and port slack
# ============================================================================

source [file join [file dirname [info script]] .. flow corners.tcl]

set STAGE  [setting_from_env REGFILE_STAGE 9_final]
set REPORT [setting_from_env REGFILE_REPORT $BUILD_DIR/reports/regfile.rpt]

load_stage_corners $STAGE func
set ::clock_tree_built 1
if {![file exists $BUILD_DIR/$STAGE.spef]} {
  error "parasitics $BUILD_DIR/$STAGE.spef not found"
}
read_corner_parasitics $BUILD_DIR/$STAGE.spef

set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Entry flops behind their own clock gate
# ----------------------------------------------------------------------------
# The clock of a flop is traced up through the tree's buffers and inverter
# pairs to the first other cell, which must be the clock gate of the flop's
# entry, reached through an even number of inversions.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match "sg13g2_inv_*" $master]} {
      incr inversions
    } elseif {![string match "sg13g2_buf_*" $master]} {
      return [expr {$inversions % 2 == 0 ? $driver : ""}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The entry comes from gen_entry[i], or from the first index of entry_q
# where synthesis has flattened the array. Database names keep the
# backslashes of escaped brackets.
proc entry_index {name} {
  if {[regexp {gen_entry\\?\[(\d+)\\?\]} $name -> index]} {
    return $index
  }
  if {[regexp {entry_q\\?\[(\d+)\\?\]\\?\[\d+\\?\]} $name -> index]} {
    return $index
  }
  return ""
}

set flops [dict create]
set gated [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "*u_regfile*entry_q*" $name] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set entry [entry_index $name]
  if {$entry eq ""} {
    lappend failures "flop $name belongs to no entry"
    continue
  }
  dict incr flops $entry
  set source [clock_source $inst]
  if {$source ne "" && [[$source getMaster] getName] eq $CLOCK_GATE_MASTER \
        && [entry_index [$source getName]] eq $entry \
        && [string match "*gen_entry*u_clock_gate*" [$source getName]]} {
    dict incr gated $entry
  } else {
    lappend failures "flop $name is not clocked by the gate of entry $entry"
  }
}
if {[dict size $flops] == 0} {
  error "no register-file entry flop found"
}

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------
proc registers {pattern} {
  set cells [get_cells -quiet $pattern]
  set registers {}
  foreach cell $cells {
    if {[get_property $cell is_sequential]} {
      lappend registers $cell
    }
  }
  if {[llength $registers] == 0} {
    error "no register matches $pattern"
  }
  return $registers
}

proc worst_slack_of {path_delay corner arguments} {
  set worst ""
  foreach path [find_timing_paths {*}$arguments -path_delay $path_delay \
                  -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set entry_flops [registers "*u_regfile*entry_q*"]

# A write port starts at its transform registers. A read port ends at the
# registers that its address reaches, and starts at that address or at
# any entry.
set ports {}
foreach port {0 1} {
  lappend ports "write $port" [list [list -from [registers "*u_transform*wr${port}_*"]]]
}
foreach port {0 1 2 3} {
  set address [registers "*rd${port}_addr*"]
  set address_pins [get_pins -of_objects $address -filter "direction == output"]
  set ends [get_fanout -from $address_pins -endpoints_only -flat]
  if {[llength $ends] == 0} {
    error "read port $port reaches no register"
  }
  lappend ports "read $port" [list [list -from $address -to $ends] \
                                   [list -from $entry_flops -to $ends]]
}

set rows {}
dict for {port path_sets} $ports {
  set row [list $port]
  foreach {path_delay corner} {max slow max fast min slow min fast} {
    set worst ""
    foreach arguments $path_sets {
      set slack [worst_slack_of $path_delay $corner $arguments]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      lappend failures "$port has no timed $path_delay path at $corner"
      lappend row "-"
    } else {
      lappend row [format "%.3f" $worst]
      if {$worst < 0} {
        lappend failures "$port misses [expr {$path_delay eq "max" ? "setup" : "hold"}] at $corner by $worst ns"
      }
    }
  }
  lappend rows $row
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir [file dirname $REPORT]
set out [open $REPORT w]
puts $out "Register file of $DESIGN at $STAGE, written by scripts/regfile_report.tcl"
puts $out ""
puts $out [format "%-6s %6s %12s" entry flops "behind gate"]
foreach entry [lsort -integer [dict keys $flops]] {
  set behind [expr {[dict exists $gated $entry] ? [dict get $gated $entry] : 0}]
  puts $out [format "%-6s %6d %12d" $entry [dict get $flops $entry] $behind]
}
puts $out ""
puts $out "Worst slack (ns)"
puts $out [format "%-8s %11s %11s %11s %11s" port "setup slow" "setup fast" "hold slow" "hold fast"]
foreach row $rows {
  puts $out [format "%-8s %11s %11s %11s %11s" {*}$row]
}
puts $out ""
if {[llength $failures] == 0} {
  puts $out "PASS"
} else {
  foreach failure [lrange $failures 0 49] {
    puts $out "FAIL $failure"
  }
  puts $out "FAIL [llength $failures] findings"
}
close $out

set text [open $REPORT]
puts [read $text]
close $text
if {[llength $failures] > 0} {
  error "register-file report: [llength $failures] findings"
}
