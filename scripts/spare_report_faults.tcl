# ============================================================================
# spare_report_faults.tcl : planted faults that the spare report must catch
# ============================================================================
#
# Usage: tclsh scripts/spare_report_faults.tcl list
#        tclsh scripts/spare_report_faults.tcl judge WORK_DIR
# In the layout tool, with SPARE_FAULT=NAME and SPARE_FAULT_DB=FILE, the
# script writes a copy of the final database with the fault NAME to FILE.
# The report runs in WORK_DIR/FAULT on each planted copy, and on the
# unmodified layout as the fault none, and leaves its exit code in status.
# judge passes only if the unmodified layout passes and every copy fails
# with the expected check.

set FAULTS {
  none               pass
  group-deleted      distance
  dont-touch-cleared dont_touch
  input-untied       ties
  register-stitched  scan
  register-off-tree  clock
  eco-short          eco
  leaves-full        places
  no-spares          input
  database-missing   input
}

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# List and judge
# ----------------------------------------------------------------------------
if {![info exists ::env(SPARE_FAULT)]} {
  lassign $argv mode work_dir
  if {$mode eq "list"} {
    puts [join [dict keys $FAULTS]]
    exit 0
  }
  if {$mode ne "judge" || $work_dir eq ""} {
    puts "usage: tclsh [info script] list | judge WORK_DIR"
    exit 1
  }
  set missed 0
  dict for {fault expected} $FAULTS {
    set folder [file join $work_dir $fault]
    set report [file join $folder spare_report.txt]
    if {![file exists [file join $folder status]]} {
      puts "FAIL $fault: not planted, see [file join $folder plant.log]"
      incr missed
      continue
    }
    set status [string trim [read_file [file join $folder status]]]
    set verdict ""
    if {[file exists $report]} {
      set verdict [lindex [split [string trim [read_file $report]] \n] end]
    }
    if {$expected eq "pass"} {
      if {$status == 0 && $verdict eq "spare report: PASS"} {
        puts "PASS $fault: the unmodified layout passes"
      } else {
        puts "FAIL $fault: the unmodified layout does not pass (exit $status, '$verdict')"
        incr missed
      }
    } elseif {$status != 0 && [regexp "^spare report: FAIL \\((.*, )?$expected: " $verdict]} {
      puts "PASS $fault: caught ($verdict)"
    } else {
      puts "FAIL $fault: not caught as $expected (exit $status, '$verdict')"
      incr missed
    }
  }
  if {$missed > 0} {
    puts "spare_report_faults: $missed of [dict size $FAULTS] cases went wrong"
    exit 1
  }
  puts "spare_report_faults: every planted fault was caught and the unmodified layout passes"
  exit 0
}

# ----------------------------------------------------------------------------
# Plant
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow stage.tcl]
source [file join [file dirname [info script]] .. flow spare_plan.tcl]

set FAULT    $::env(SPARE_FAULT)
set DATABASE $::env(SPARE_FAULT_DB)
if {![dict exists $FAULTS $FAULT] || $FAULT eq "none"} {
  error "no fault named $FAULT"
}
file delete $DATABASE
if {$FAULT eq "database-missing"} {
  puts "planted $FAULT: no database at $DATABASE"
  exit 0
}

load_stage [setting_from_env SPARE_STAGE 9_final]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set groups    [dict create]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp "^(${SPARE_PREFIX}g\\d+)_" $name -> group]} {
    dict lappend groups $group $inst
  } elseif {![string match ${SPARE_PREFIX}* $name]
            && [$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
    lappend registers $inst
  }
}
if {[dict size $groups] == 0} {
  error "no spare group to plant a fault in"
}

set centres {}
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centres [list $group [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# A dont_touch cell or net refuses every change, so the marks are cleared
# first.
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
}

proc remove_cells {insts} {
  set nets {}
  foreach inst $insts {
    release $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach name [lsort -unique $nets] {
    set net [[ord::get_db_block] findNet $name]
    if {[string match ${::SPARE_PREFIX}* $name] && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# The first spare register or gate by name
proc first_spare {kind} {
  set cells [lmap inst [concat {*}[dict values $::groups]] {list [$inst getName] $inst}]
  foreach cell [lsort -index 0 $cells] {
    set master [[[lindex $cell 1] getMaster] getName]
    if {$master eq $::SPARE_TIE} {
      continue
    }
    if {($master eq $::SPARE_REGISTER) == ($kind eq "register")} {
      return [lindex $cell 1]
    }
  }
  error "no spare $kind to plant a fault in"
}

switch -- $FAULT {
  group-deleted {
    # The group whose loss leaves the most registers over their bound
    set losses [dict create]
    foreach register $registers {
      lassign [$register getLocation] x y
      set distances [lsort -real -index 1 [lmap centre $centres {
        lassign $centre group centre_x centre_y
        list $group [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / $dbu}]
      }]]
      set bound [spare_region_value [spare_region_of [$register getName]] bound]
      if {[llength $distances] > 1 && [lindex $distances 1 1] > $bound} {
        dict incr losses [lindex $distances 0 0]
      }
    }
    if {[dict size $losses] == 0} {
      error "no group whose loss leaves a register over its bound"
    }
    set group [lindex [lsort -integer -decreasing -stride 2 -index 1 $losses] 0]
    remove_cells [dict get $groups $group]
    puts "planted $FAULT: $group removed, [dict get $losses $group] registers lose their spares"
  }
  dont-touch-cleared {
    set gate [first_spare gate]
    $gate setDoNotTouch 0
    puts "planted $FAULT: [$gate getName] is no longer dont_touch"
  }
  input-untied {
    set gate [first_spare gate]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        break
      }
    }
    set net [$iterm getNet]
    release $gate
    $iterm disconnect
    $gate setDoNotTouch 1
    $net setDoNotTouch 1
    puts "planted $FAULT: [$gate getName]/[[$iterm getMTerm] getName] taken off [$net getName]"
  }
  register-stitched {
    # The spare register goes into the chain ahead of the nearest scan
    # register, between its scan input and the cell that drove it.
    set spare [first_spare register]
    lassign [$spare getLocation] x y
    set best 1e18
    foreach register $registers {
      set scan_in [$register findITerm SCD]
      if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        continue
      }
      lassign [$register getLocation] register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set victim $register
      }
    }
    set chain_net [[$victim findITerm SCD] getNet]
    release $spare
    release $victim
    [$spare findITerm SCD] disconnect
    [$victim findITerm SCD] disconnect
    [$spare findITerm SCD] connect $chain_net
    set stitch [odb::dbNet_create $block fault_stitch_net]
    [$spare findITerm Q] connect $stitch
    [$victim findITerm SCD] connect $stitch
    puts "planted $FAULT: [$spare getName] drives [$victim getName]/SCD from [$chain_net getName]"
  }
  register-off-tree {
    set spare [first_spare register]
    set clock [$block findBTerm $CORE_CLOCK]
    [$spare findITerm CLK] disconnect
    [$spare findITerm CLK] connect [$clock getNet]
    puts "planted $FAULT: [$spare getName]/CLK moved to the net of port $CORE_CLOCK"
  }
  eco-short {
    set anchors {}
    foreach register $registers {
      foreach pattern $SPARE_ECO_ANCHORS {
        if {[string match $pattern [$register getName]]} {
          lappend anchors [$register getLocation]
          break
        }
      }
    }
    set near {}
    foreach centre $centres {
      lassign $centre group centre_x centre_y
      foreach anchor $anchors {
        lassign $anchor x y
        if {abs($centre_x - $x) + abs($centre_y - $y) <= $SPARE_ECO_RADIUS * $dbu} {
          lappend near $group
          break
        }
      }
    }
    if {[llength $near] == 0} {
      error "no group near the anchors"
    }
    foreach group $near {
      remove_cells [dict get $groups $group]
    }
    puts "planted $FAULT: [join $near {, }] removed"
  }
  leaves-full {
    # Every hclk leaf gets dummy loads up to the fanout limit.
    set filled 0
    set master [[ord::get_db] findMaster sg13g2_buf_1]
    foreach inst [$block getInsts] {
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match "clkbuf*" [$inst getName]]} {
        continue
      }
      set net [$output getNet]
      set loads 0
      set hclk_leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
          if {[[$iterm getMTerm] getName] eq "CLK" && [string match "*hclk*" [$net getName]]} {
            set hclk_leaf 1
          }
        }
      }
      if {!$hclk_leaf} {
        continue
      }
      for {} {$loads < $MAX_FANOUT} {incr loads} {
        set dummy [odb::dbInst_create $block $master "fault_load_$filled"]
        $dummy setLocation {*}[$inst getLocation]
        $dummy setPlacementStatus PLACED
        [$dummy findITerm A] connect $net
        incr filled
      }
    }
    if {$filled == 0} {
      error "no hclk leaf with room"
    }
    puts "planted $FAULT: $filled dummy loads fill the hclk leaves"
  }
  no-spares {
    remove_cells [concat {*}[dict values $groups]]
    puts "planted $FAULT: every spare cell removed"
  }
}

write_db $DATABASE
