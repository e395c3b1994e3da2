# ============================================================================
# stitch.tcl : scan chains stitched by placement
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
load_stage 4_global

set block [ord::get_db_block]
set scan_masters [dict values $SCAN_CELL_MAP]

proc signal_terms {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Root clock of every scan flop
# ----------------------------------------------------------------------------
# A flop behind a clock gate or a buffer belongs to the chain of the port
# that clocks the gate.
set root_of_net [dict create]

proc root_clock {net} {
  global root_of_net CLOCK_GATE_MASTER
  set start [$net getName]
  if {[dict exists $root_of_net $start]} {
    return [dict get $root_of_net $start]
  }
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {[$master getName] eq $CLOCK_GATE_MASTER} {
      set net [[[$driver getInst] findITerm CLK] getNet]
      continue
    }
    set inputs [signal_terms $master INPUT]
    if {[llength $inputs] != 1} {
      error "clock net [$net getName] is driven by [$master getName], not a buffer or gate"
    }
    set net [[[$driver getInst] findITerm [lindex $inputs 0]] getNet]
  }
  dict set root_of_net $start $root
  return $root
}

# ----------------------------------------------------------------------------
# Units of the chains
# ----------------------------------------------------------------------------
# A synchronizer's first stage is stitched straight into its own second
# stage, whose D already holds the first stage's Q. No chain then ends on a
# first stage and no new load lands on one.
set flops_by_clock [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  dict lappend flops_by_clock [root_clock $clock_net] $inst
  incr flop_count
}

foreach clock [dict keys $flops_by_clock] {
  if {$clock ne $CORE_CLOCK && $clock ne $FABRIC_CLOCK} {
    error "[llength [dict get $flops_by_clock $clock]] scan flops are clocked from $clock"
  }
}

proc chain_units {flops} {
  global SYNC_FIRST_STAGE
  set second_of [dict create]
  set paired [dict create]
  foreach inst $flops {
    if {![string match "*${SYNC_FIRST_STAGE}*" [$inst getName]]} {
      continue
    }
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      continue
    }
    foreach load [$q_net getITerms] {
      set next [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [lsearch -exact $flops $next] >= 0} {
        dict set second_of [$inst getName] $next
        dict set paired [$next getName] 1
        break
      }
    }
  }
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $paired $name]} {
      continue
    }
    if {[dict exists $second_of $name]} {
      lappend units [list $inst [dict get $second_of $name]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

proc unit_location {unit} {
  set location [[lindex $unit end] getLocation]
  return [list [lindex $location 0] [lindex $location 1]]
}

# ----------------------------------------------------------------------------
# Ordering by location
# ----------------------------------------------------------------------------
# Each chain takes a column of the die. It climbs the column's west half and
# comes down its east half, so both ends lie near the scan pins on the south
# edge. Within a half the order snakes through bands of 20 um.
proc order_column {units} {
  set band [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set sorted [lsort -integer -index 0 [lmap unit $units {
    list [lindex [unit_location $unit] 0] $unit
  }]]
  set half [expr {[llength $sorted] / 2}]
  set ordered {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] \
          direction {increasing decreasing} {
    set keyed {}
    foreach entry $part {
      lassign [unit_location [lindex $entry 1]] x y
      set row [expr {$y / $band}]
      set key_x [expr {$row % 2 == 0 ? $x : -$x}]
      lappend keyed [list $row $key_x [lindex $entry 1]]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 -$direction $keyed]
    foreach entry $keyed {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

proc split_columns {units count} {
  set sorted [lsort -integer -index 0 [lmap unit $units {
    list [lindex [unit_location $unit] 0] $unit
  }]]
  set total [llength $sorted]
  set columns {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last  [expr {($i + 1) * $total / $count - 1}]
    lappend columns [lmap entry [lrange $sorted $first $last] {lindex $entry 1}]
  }
  return $columns
}

# A chain must not end on a first stage or on a flop whose Q already drives
# a port, so such units are moved away from the end.
proc usable_end {unit} {
  global SYNC_FIRST_STAGE
  set last [lindex $unit end]
  if {[string match "*${SYNC_FIRST_STAGE}*" [$last getName]]} {
    return 0
  }
  set q_net [[$last findITerm Q] getNet]
  return [expr {$q_net eq "NULL" || [llength [$q_net getBTerms]] == 0}]
}

proc settle_end {units} {
  for {set i [expr {[llength $units] - 1}]} {$i >= 0} {incr i -1} {
    if {[usable_end [lindex $units $i]]} {
      set unit [lindex $units $i]
      return [concat [lreplace $units $i $i] [list $unit]]
    }
  }
  error "no flop can end a chain"
}

set core_units   [chain_units [dict get $flops_by_clock $CORE_CLOCK]]
set fabric_units [chain_units [dict get $flops_by_clock $FABRIC_CLOCK]]

set chains {}
foreach column [split_columns $core_units $CORE_CHAINS] {
  lappend chains [settle_end [order_column $column]]
}
lappend chains [settle_end [order_column $fabric_units]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_net {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$port getName]]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set report [open $BUILD_DIR/scan_chains.txt w]
puts $report "# Scan chains of $DESIGN, written by flow/stitch.tcl"
set stitched 0
set index 0
foreach chain $chains {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $index not found"
  }

  set previous [port_net $scan_in]
  set length 0
  foreach unit $chain {
    foreach inst $unit {
      set scd [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} {
        error "SCD of [$inst getName] is already connected"
      }
      $scd connect $previous
      set previous [output_net $inst]
      puts $report "$index [$inst getName]"
      incr length
    }
  }

  # The port's tie-off net loses its driver once no load remains.
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        set driver [net_driver $old_net]
        if {$driver ne "NULL" && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
  }
  $scan_out connect $previous

  puts [format "chain %d  %-6s %5d flops" $index \
    [expr {$index < $CORE_CHAINS ? $CORE_CLOCK : $FABRIC_CLOCK}] $length]
  incr stitched $length
  incr index
}
close $report

if {$stitched != $flop_count} {
  error "stitched $stitched of $flop_count scan flops"
}

save_stage 5_stitch
