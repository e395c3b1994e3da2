# ============================================================================
# scan_reorder.tcl : chain order by clock leaf, once the tree is built
# ============================================================================
# Sourced by cts.tcl. The chains are stitched by location after global
# placement, before any clock tree exists, so neighbours in a chain often
# hang on different leaves of the tree. A shift from a register on an early
# leaf into one on a late leaf then needs hold delay. Here each chain keeps
# its registers, its ports and its synchronizer pairs, but takes them leaf
# by leaf: the registers of one leaf follow each other nearest first, and
# the next leaf is the one nearest to where the chain stands. The chain's
# last register stays one that may end a chain (no synchronizer first stage,
# no output port on Q). scan_chains.txt is written again.

# The register whose SCD hangs on the net, directly or behind buffers.
proc next_scan_register {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

# Chains as stitched, read from the database: from each scan_in port along
# SCD and Q to the scan_out port.
proc scan_chains_from_db {} {
  set block [ord::get_db_block]
  set chains [dict create]
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {[set inst [next_scan_register $net]] ne ""} {
      lappend chain $inst
      if {[llength $chain] > 100000} {
        error "scan chain $index loops"
      }
      set net [[$inst findITerm Q] getNet]
    }
    if {[llength $chain] == 0} {
      error "scan chain $index has no register"
    }
    dict set chains $index $chain
  }
  return $chains
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc point_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units: a register alone, or a synchronizer's first stage with the second
# stage that it drives, which must stay adjacent.
proc chain_units_in_order {insts} {
  set units {}
  set skip 0
  for {set i 0} {$i < [llength $insts]} {incr i} {
    if {$skip} {
      set skip 0
      continue
    }
    set inst [lindex $insts $i]
    set next [lindex $insts [expr {$i + 1}]]
    if {$next ne "" && [string match "*$::SYNC_FIRST_STAGE*" [$inst getName]]} {
      set q_net [[$inst findITerm Q] getNet]
      set d_net [[$next findITerm D] getNet]
      if {$q_net ne "NULL" && $q_net eq $d_net} {
        lappend units [list $inst $next]
        set skip 1
        continue
      }
    }
    lappend units [list $inst]
  }
  return $units
}

proc unit_can_end {unit} {
  set last [lindex $unit end]
  if {[string match "*$::SYNC_FIRST_STAGE*" [$last getName]]} {
    return 0
  }
  set q_net [[$last findITerm Q] getNet]
  return [expr {$q_net eq "NULL" || [llength [$q_net getBTerms]] == 0}]
}

# Nearest-first order of units from a start point, leaf by leaf.
proc order_by_leaf {units start} {
  set leaves [dict create]
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] $unit
  }
  set ordered {}
  set here $start
  while {[dict size $leaves] > 0} {
    # the leaf with the unit nearest to here
    set best ""
    dict for {leaf members} $leaves {
      foreach unit $members {
        set distance [point_distance $here [inst_point [lindex $unit 0]]]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $leaf]
        }
      }
    }
    set leaf [lindex $best 1]
    set members [dict get $leaves $leaf]
    dict unset leaves $leaf
    while {[llength $members] > 0} {
      set best_index -1
      set best_distance 0
      set index 0
      foreach unit $members {
        set distance [point_distance $here [inst_point [lindex $unit 0]]]
        if {$best_index < 0 || $distance < $best_distance} {
          set best_index $index
          set best_distance $distance
        }
        incr index
      }
      set unit [lindex $members $best_index]
      set members [lreplace $members $best_index $best_index]
      lappend ordered $unit
      set here [inst_point [lindex $unit end]]
    }
  }
  # The last unit must be one that may end a chain.
  for {set i [expr {[llength $ordered] - 1}]} {$i >= 0} {incr i -1} {
    if {[unit_can_end [lindex $ordered $i]]} {
      set unit [lindex $ordered $i]
      return [concat [lreplace $ordered $i $i] [list $unit]]
    }
  }
  error "no register can end the chain"
}

# Removes a buffer whose output no longer has a load, and those before it.
proc drop_unloaded_buffers {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc reorder_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set chains [scan_chains_from_db]
  set report [open $chain_file w]
  puts $report "# Scan chains of $::DESIGN, written by flow/scan_reorder.tcl (order by clock leaf)"
  set moved_before 0
  set moved_after 0
  set total 0
  dict for {index insts} $chains {
    incr total [llength $insts]
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set units [chain_units_in_order $insts]
    set ordered [order_by_leaf $units [port_point $scan_in]]

    # leaf changes along the chain, before and after
    foreach list [list $units $ordered] counter {moved_before moved_after} {
      set previous ""
      foreach unit $list {
        set leaf [[[lindex $unit 0] findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
          incr $counter
        }
        set previous $leaf
      }
    }

    # The chain's head is the net that feeds the first SCD now (the scan_in
    # port's buffer), and its tail is the input of the scan_out port's
    # buffer, or the port itself where it has none.
    set head [[[lindex $insts 0] findITerm SCD] getNet]
    set tail $scan_out
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
        set tail [[$iterm getInst] findITerm A]
      }
    }

    # Every SCD is taken off and joined again in the new order, straight to
    # the Q of the register before it.
    set freed {}
    foreach inst $insts {
      set scd [$inst findITerm SCD]
      set net [$scd getNet]
      if {$net ne "NULL"} {
        $scd disconnect
        if {$net ne $head} {
          lappend freed [$net getName]
        }
      }
    }
    lappend freed [[$tail getNet] getName]
    $tail disconnect

    set previous $head
    foreach unit $ordered {
      foreach inst $unit {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
          $q connect $previous
        }
        puts $report "$index [$inst getName]"
      }
    }
    $tail connect $previous
    foreach name $freed {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        drop_unloaded_buffers $net
      }
    }
  }
  close $report
  puts "scan chains reordered by clock leaf: $total registers, leaf changes $moved_before -> $moved_after"
  return $total
}
