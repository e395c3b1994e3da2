# ============================================================================
# clock_balance.tcl : register clock arrivals evened on the routed layout
# ============================================================================
# Two stages run this script. The balance stage (8_clock) evens the
# arrivals of the routed tree in coarse rounds; the trim stage (8_trim,
# flow/clock_trim.tcl) then takes the registers that are still outside the
# skew target's window with finer moves.

source [file join [file dirname [info script]] corners.tcl]
if {![info exists CLOCK_PHASE]} {
  set CLOCK_PHASE spread
}
set STAGE_IN  [dict get {spread 8_route trim 8_clock} $CLOCK_PHASE]
set STAGE_OUT [dict get {spread 8_clock trim 8_trim} $CLOCK_PHASE]
load_stage_corners $STAGE_IN
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Every round is judged on OpenROAD's extraction of the routed DEF
# (flow/extract.tcl), which gives the arrivals that the sign-off
# extraction gives. The layout tool's own extraction read them up to 22 ps
# later and unevenly, and the balance that it steered left 0.163 and
# 0.191 ns on the sign-off extraction where it saw 0.148 and 0.189 ns
# (run record 19, section 6).
proc extract_routed {name} {
  set ::env(EXTRACT_DEF) $::BUILD_DIR/$name.def
  set ::env(EXTRACT_SPEF) $::BUILD_DIR/$name.spef
  if {[catch {exec openroad -exit -no_init -threads $::NUM_THREADS \
                [file join $::FLOW_DIR extract.tcl] > $::BUILD_DIR/$name.extract.log 2>@1} message]} {
    error "the extraction of $name.def failed ($message), see $::BUILD_DIR/$name.extract.log"
  }
  read_corner_parasitics $::BUILD_DIR/$name.spef
}

file copy -force $BUILD_DIR/$STAGE_IN.def $BUILD_DIR/${STAGE_OUT}_start.def
extract_routed ${STAGE_OUT}_start

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The tree stage balances the tree on the placement estimate, which misses
# each routed stage by 5 to 14 ps either way. Over 15 to 17 stages the
# spread of the register arrivals grew from 0.12 to 0.26 ns on the sign-off
# extraction (run record 16). The balance stage evens the arrivals by
# resizing tree cells and by moving a leaf onto a nearer net, in rounds of
# rerouting, each judged on the registers below the resized cell.
# A window of 0.12 ns left 0.164 ns on the sign-off extraction of the
# closing layout of release 4.1 (0.152 ns by this stage's view), and 0.10 ns
# took the same layout to 0.158 ns (run record 18, trial I).
#
# A new size also changes the load on the net that drives the cell, and
# with it the arrivals below every other load there. Judged on the
# registers below the cell alone, the balance stage's rounds missed their
# own estimate by up to 0.06 ns once routed; judged on every register
# below the driving net, the routed rounds came within 0.02 ns of it. That
# judgement sized many leaves up to the largest cell, however, and from
# the routed tree it cost thebe_fbc 1,000 to 2,900 um2 of clock cells.
# The trim stage therefore starts from the balance stage's layout and uses
# it only on the registers outside a window of the specification's 0.16 ns
# less 20 ps, whose middle follows the arrivals, and takes the smallest
# size that gives at least half of the best gain (run record 20).
if {$CLOCK_PHASE eq "spread"} {
  set SKEW_AIM   [setting_from_env CLOCK_SKEW_AIM 0.10]
  set SKEW_DONE  [setting_from_env CLOCK_SKEW_DONE 0.14]
  # The netlist of release 4.1 left 0.160 ns after eight rounds on one
  # trial layout, which converges in smaller steps, so the stage may take
  # twelve.
  set ROUNDS     [setting_from_env CLOCK_ROUNDS 12]
  set JUDGE_NET  0
  set GAIN_SHARE 1.0
  set REPARENT_GATES 0
} else {
  set SKEW_AIM   [setting_from_env CLOCK_TRIM_AIM 0.14]
  # ECO and final stages moved the spread by 0 to 3 ps in the trials, so
  # a trimmed 0.145 ns leaves 15 ps to the target.
  set SKEW_DONE  [setting_from_env CLOCK_TRIM_DONE 0.145]
  set ROUNDS     [setting_from_env CLOCK_TRIM_ROUNDS 8]
  set JUDGE_NET  1
  set GAIN_SHARE 0.5
  set REPARENT_GATES 1
}
set MOVE_LIMIT     80
# No resized cell may leave a register clock pin with a slew over 0.20 ns
# at the slow corner. Sign-off bounds it at 150 ps at the typical corner,
# and a leaf that read 249 ps slow read 153 ps typical (run record 16).
set SLEW_LIMIT     0.20
set LEVEL_LIMIT    6
set FAMILIES       {sg13g2_inv_ {1 2 4 8 16} sg13g2_buf_ {1 2 4 8 16}}
set REPARENT_REACH 200
set REPARENT_LIMIT 4
set ADJUSTMENTS    {Metal2 0.40 Metal3 0.30 Metal4 0.15 Metal5 0.15}
set extra_nets     {}
set reparented     [dict create]

set report_dir $BUILD_DIR/reports
file mkdir $report_dir
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree below each cell
# ----------------------------------------------------------------------------
# Register clock pins as the clock-tree report takes them, and for each
# buffer or inverter of the core clock tree the pins that it reaches. Clock
# gates are passed through, and cells of the SRAM taps and the trunk delay
# stages are never resized.
proc register_clock_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $::CORE_CLOCK] -filter "direction==input && is_clock"] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match "sg13g2_*" $master] && ![string match "sg13g2_slgcp*" $master]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc arrival {pin {inverted 0}} {
  set value [get_property [get_pins $pin] [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
  if {![string is double -strict $value] || abs($value) > 1e3} {
    return ""
  }
  return $value
}

# Keys are the database's names of the pins, values the timer's.
set registers [dict create]
foreach pin [register_clock_pins] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin in the database"
  }
  dict set registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
}

# Walk from the port: the chain of tree cells above each register pin, the
# register pins below each tree cell, and for each tree net its driver,
# inversion parity, clock gate above it (none for the ungated tree) and
# load count.
proc walk_tree {} {
  global block registers CORE_CLOCK above below nets gated
  set above [dict create]
  set below [dict create]
  set gated [dict create]
  set nets [dict create]
  set queue [list [list [[$block findBTerm $CORE_CLOCK] getNet] {} 0 ""]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net chain parity gate
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $registers $pin]} {
        dict set above [dict get $registers $pin] $chain
        if {$gate ne ""} {
          dict lappend gated $gate [dict get $registers $pin]
        }
        continue
      }
      set master [[$inst getMaster] getName]
      set next $chain
      set next_parity $parity
      set next_gate $gate
      if {[string match "sg13g2_inv_*" $master] || [string match "sg13g2_buf_*" $master]} {
        set name [$inst getName]
        if {![string match "*clock_tap*" $name] && ![string match "clock_trunk_delay_*" $name]} {
          set next [concat [list $name] $chain]
        }
        set next_parity [expr {$parity ^ [string match "sg13g2_inv_*" $master]}]
      } elseif {[string match "sg13g2_*lgcp*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next_gate [$inst getName]
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $next $next_parity $next_gate]
        }
      }
    }
    dict set nets [$net getName] [list $driver $parity $gate $loads]
  }
  dict for {pin chain} $above {
    foreach name $chain {
      dict lappend below $name $pin
    }
  }
  if {[dict size $above] != [dict size $registers]} {
    error "the walk from $CORE_CLOCK reaches [dict size $above] of [dict size $registers] register clock pins"
  }
}

walk_tree
puts "clock balance: [dict size $above] register clock pins, [dict size $below] tree cells above them"

# ----------------------------------------------------------------------------
# Resizing
# ----------------------------------------------------------------------------
proc spread {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight]}]
}

proc sizes_of {master} {
  foreach {prefix sizes} $::FAMILIES {
    if {[string match "${prefix}*" $master]} {
      set list {}
      foreach size $sizes {
        lappend list $prefix$size
      }
      return $list
    }
  }
  return {}
}

proc current_arrivals {} {
  set arrivals [dict create]
  dict for {pin chain} $::above {
    set value [arrival $pin]
    if {$value ne ""} {
      dict set arrivals $pin $value
    }
  }
  return $arrivals
}

# Each register clock pin should lie within half the aim of a middle, the
# middle of the range that holds 98% of the pins. The balance stage fixes it
# before the first round, which keeps the mean arrival, and with it the SRAM
# advance, nearly where it was; the trim stage takes it again each round. The cost is the sum of the squared distances beyond that
# window. The pin with the largest distance is taken first: its tree cells
# are tried from the leaf up, each in every size of its family, and the size
# that lowers the cost most at the lowest level that has one is kept, since
# rerouting a higher and longer net moves more arrivals again. A pin that
# no size helps is left, and the next is taken. Cells are moved onto other
# nets only in a round with no resizing left, and each cell once.
proc excess {value} {
  set distance [expr {abs($value - $::middle) - $::SKEW_AIM / 2.0}]
  return [expr {$distance > 0 ? $distance * $distance : 0.0}]
}

# A register that no size brings into the window, mostly one at the far
# end of a long net, has its leaf or the cell above the leaf moved onto
# another net of the same gate and inversion within REPARENT_REACH, the one
# whose arrival there suits the cell's registers best. A net below the cell
# is never taken. The registers are judged on the next round's extraction.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reparent_cell {cell_name arrivals} {
  global block above below nets REPARENT_REACH MAX_FANOUT extra_nets middle
  set dbu [$block getDbUnitsPerMicron]
  set cell [$block findInst $cell_name]
  set input_pin [expr {[dict exists $::gated $cell_name] ? "CLK" : "A"}]
  set input [$cell findITerm $input_pin]
  set input_net [[$input getNet] getName]
  if {![dict exists $nets $input_net]} {
    return ""
  }

  # Cells below this one, whose nets would close a loop. A clock gate's own
  # nets are never candidates, since their gate is the gate itself.
  set subtree [dict create $cell_name 1]
  set values {}
  if {[dict exists $::gated $cell_name]} {
    foreach pin [dict get $::gated $cell_name] {
      if {[dict exists $arrivals $pin]} {
        lappend values [dict get $arrivals $pin]
      }
    }
  } else {
    foreach pin [dict get $below $cell_name] {
      set chain [dict get $above $pin]
      foreach name [lrange $chain 0 [expr {[lsearch -exact $chain $cell_name] - 1}]] {
        dict set subtree $name 1
      }
      if {[dict exists $arrivals $pin]} {
        lappend values [dict get $arrivals $pin]
      }
    }
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]

  lassign [dict get $nets $input_net] driver parity gate loads
  set now [arrival "$cell_name/$input_pin" $parity]
  set target [expr {$now + $middle - ($low + $high) / 2.0}]
  lassign [pin_center $input] x y

  set best [list [expr {abs($now - $target) - 0.015}] ""]
  dict for {name info} $nets {
    lassign $info candidate_driver candidate_parity candidate_gate candidate_loads
    if {$name eq $input_net || $candidate_parity != $parity || $candidate_gate ne $gate
        || $candidate_loads >= $MAX_FANOUT || $candidate_driver eq "" || [dict exists $subtree $candidate_driver]
        || [string match "*clock_tap*" $name] || [string match "clock_trunk_delay_*" $candidate_driver]} {
      continue
    }
    set net [$block findNet $name]
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [pin_center $iterm] px py
      set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$nearest eq "" || [lindex $nearest 0] > $REPARENT_REACH} {
      continue
    }
    set there [arrival [lindex $nearest 1] $parity]
    if {$there eq ""} {
      continue
    }
    set miss [expr {abs($there - $target)}]
    if {$miss < [lindex $best 0]} {
      set best [list $miss $name]
    }
  }
  set new_net [lindex $best 1]
  if {$new_net eq ""} {
    return ""
  }
  $input disconnect
  $input connect [$block findNet $new_net]
  lappend extra_nets $input_net $new_net
  dict set nets $new_net [lreplace [dict get $nets $new_net] 3 3 [expr {[lindex [dict get $nets $new_net] 3] + 1}]]
  puts [format "clock balance: %s moved from %s to %s (input %.3f ns, target %.3f ns)" \
    $cell_name $input_net $new_net $now $target]
  return [list $cell_name "on $input_net" "on $new_net" 0.0]
}

# Where REPARENT_GATES is set and every register of a clock gate lies on the
# same side of the middle, some of them out of the window, the gate itself
# is moved first, onto an ungated net of the same inversion whose arrival
# brings its registers to the middle.
proc gate_out_of_window {gate arrivals} {
  set side 0
  set out 0
  foreach pin [dict get $::gated $gate] {
    if {![dict exists $arrivals $pin]} {
      continue
    }
    set offset [expr {[dict get $arrivals $pin] - $::middle}]
    set here [expr {$offset > 0 ? 1 : -1}]
    if {$side != 0 && $here != $side} {
      return 0
    }
    set side $here
    if {abs($offset) > $::SKEW_AIM / 2.0} {
      set out 1
    }
  }
  return $out
}

proc gate_of {pin} {
  dict for {gate pins} $::gated {
    if {[lsearch -exact $pins $pin] >= 0} {
      return $gate
    }
  }
  return ""
}

proc reparent_stuck {stuck arrivals} {
  global above REPARENT_LIMIT reparented REPARENT_GATES
  set order [lsort -real -decreasing -index 1 [lmap pin [dict keys $stuck] {list $pin [excess [dict get $arrivals $pin]]}]]
  set moves {}
  set tried [dict create]
  foreach entry $order {
    if {[llength $moves] >= $REPARENT_LIMIT} {
      break
    }
    set cells [lrange [dict get $above [lindex $entry 0]] 0 1]
    if {$REPARENT_GATES} {
      set gate [gate_of [lindex $entry 0]]
      if {$gate ne "" && [gate_out_of_window $gate $arrivals]} {
        set cells [list $gate]
      }
    }
    foreach cell_name $cells {
      if {[dict exists $tried $cell_name] || [dict exists $reparented $cell_name]} {
        break
      }
      dict set tried $cell_name 1
      set move [reparent_cell $cell_name $arrivals]
      if {$move ne ""} {
        lappend moves $move
        dict set reparented $cell_name 1
        break
      }
    }
  }
  return $moves
}

# The register pins that a new size of the cell moves: those below the cell,
# or, where JUDGE_NET is set, those below every load of the net that drives
# it.
proc affected_pins {name} {
  global block below registers JUDGE_NET
  if {!$JUDGE_NET} {
    return [dict get $below $name]
  }
  set net [[[$block findInst $name] findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $below [[$iterm getInst] getName]]} {
      return [dict get $below [[$iterm getInst] getName]]
    }
  }
  set pins [dict get $below $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [[$iterm getInst] getName]
    set pin "$load/[[$iterm getMTerm] getName]"
    if {[dict exists $registers $pin]} {
      lappend pins [dict get $registers $pin]
    } elseif {[dict exists $below $load]} {
      lappend pins {*}[dict get $below $load]
    }
  }
  return [lsort -unique $pins]
}

proc window_middle {arrivals} {
  set sorted [lsort -real [dict values $arrivals]]
  set count [llength $sorted]
  return [expr {([lindex $sorted [expr {int($count * 0.01)}]] + [lindex $sorted [expr {int($count * 0.99) - 1}]]) / 2.0}]
}

proc resize_round {} {
  global above below block MOVE_LIMIT LEVEL_LIMIT SLEW_LIMIT GAIN_SHARE CLOCK_PHASE
  walk_tree
  set arrivals [current_arrivals]
  if {$CLOCK_PHASE eq "trim"} {
    set ::middle [window_middle $arrivals]
  }
  set moves {}
  set stuck [dict create]
  while {[llength $moves] < $MOVE_LIMIT} {
    set worst ""
    set worst_excess 0.0
    dict for {pin value} $arrivals {
      set cost [excess $value]
      if {$cost > $worst_excess && ![dict exists $stuck $pin]} {
        set worst_excess $cost
        set worst $pin
      }
    }
    if {$worst eq ""} {
      break
    }

    set best [list 0.0 "" "" ""]
    foreach name [lrange [dict get $above $worst] 0 [expr {$LEVEL_LIMIT - 1}]] {
      set inst [$block findInst $name]
      set original [[$inst getMaster] getName]
      set affected [affected_pins $name]
      set before 0.0
      foreach pin $affected {
        if {[dict exists $arrivals $pin]} {
          set before [expr {$before + [excess [dict get $arrivals $pin]]}]
        }
      }
      set candidates {}
      foreach master [sizes_of $original] {
        if {$master eq $original} {
          continue
        }
        replace_cell $name $master
        set after 0.0
        set slew_over 0
        foreach pin $affected {
          set value [arrival $pin]
          if {$value ne ""} {
            set after [expr {$after + [excess $value]}]
          }
          if {[get_property [get_pins $pin] slew_max_rise] > $SLEW_LIMIT} {
            set slew_over 1
          }
        }
        set gain [expr {$before - $after}]
        if {!$slew_over && $gain > 1e-7} {
          lappend candidates [list $gain [master_area $master] $master]
        }
      }
      replace_cell $name $original
      # The smallest size that gives GAIN_SHARE of the best gain; at 1.0,
      # the best gain itself.
      if {[llength $candidates] > 0} {
        set top [tcl::mathfunc::max {*}[lmap candidate $candidates {lindex $candidate 0}]]
        foreach candidate [lsort -integer -index 1 [lsort -real -decreasing -index 0 $candidates]] {
          if {[lindex $candidate 0] >= $GAIN_SHARE * $top - 1e-12} {
            set best [list [lindex $candidate 0] $name [lindex $candidate 2] $original]
            break
          }
        }
        break
      }
    }

    lassign $best gain name master original
    if {$name eq ""} {
      dict set stuck $worst 1
      continue
    }
    replace_cell $name $master
    foreach pin [affected_pins $name] {
      set value [arrival $pin]
      if {$value ne ""} {
        dict set arrivals $pin $value
      }
    }
    lappend moves [list $name $original $master [spread $arrivals]]
  }
  if {[llength $moves] == 0} {
    set moves [reparent_stuck $stuck $arrivals]
  }
  return [list $moves [spread $arrivals] [dict size $stuck]]
}

# Only the resized cells may move, so that every other routed wire still
# meets its pins, and only their nets are routed again.
proc route_resized {names} {
  global block MIN_ROUTING_LAYER MAX_ROUTING_LAYER ADJUSTMENTS report_dir
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
  foreach {layer adjustment} $ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set changed [dict create]
  foreach name $names {
    dict set changed $name 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched [dict create]
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $::extra_nets {
    dict set touched $name [$block findNet $name]
  }
  set ::extra_nets {}
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route \
    -output_drc $report_dir/${::STAGE_OUT}_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer $MAX_ROUTING_LAYER \
    -verbose 1
  check_placement -verbose
  return [dict size $touched]
}

proc extract_round {name} {
  write_def $::BUILD_DIR/$name.def
  extract_routed $name
}

set arrivals [current_arrivals]
set start_spread [spread $arrivals]
set middle [window_middle $arrivals]
set start_middle $middle
puts [format "clock balance: spread %.3f ns before, aim %.3f ns, middle %.3f ns" $start_spread $SKEW_AIM $middle]

# Rerouting a resized cell's nets moves its arrivals again, so each round
# starts from the extraction of the last one. Rounds go on until the routed
# spread is within SKEW_DONE, which leaves room for the hold ECO, the
# diodes and the sign-off extraction below the 0.16 ns target, or until
# ROUNDS. The best routed round is the one that is kept.
set rounds {}
set routed_spread $start_spread
set best_round 0
set best_spread $start_spread
save_stage $STAGE_OUT
file copy -force $BUILD_DIR/${STAGE_OUT}_start.spef $BUILD_DIR/$STAGE_OUT.spef
for {set round 1} {$round <= $ROUNDS && $routed_spread > $SKEW_DONE} {incr round} {
  lassign [resize_round] moves sized_spread stuck
  if {[llength $moves] == 0} {
    break
  }
  set names [lsort -unique [lmap move $moves {lindex $move 0}]]
  set touched [route_resized $names]
  extract_round ${STAGE_OUT}_round
  set routed_spread [spread [current_arrivals]]
  lappend rounds [list $round [llength $moves] [llength $names] $touched $stuck $sized_spread $routed_spread $moves]
  puts [format "clock balance: round %d, %d moves on %d cells, %d nets routed again, %d pins no size helps, spread %.3f resized, %.3f routed" \
    $round [llength $moves] [llength $names] $touched $stuck $sized_spread $routed_spread]
  if {$routed_spread < $best_spread} {
    set best_round $round
    set best_spread $routed_spread
    save_stage $STAGE_OUT
    file copy -force $BUILD_DIR/${STAGE_OUT}_round.spef $BUILD_DIR/$STAGE_OUT.spef
  }
}
foreach name [list ${STAGE_OUT}_start ${STAGE_OUT}_round] {
  file delete -force {*}[glob -nocomplain $BUILD_DIR/$name.def $BUILD_DIR/$name*.spef]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report [open $report_dir/${STAGE_OUT}_balance.rpt w]
puts $report "Clock balance of $DESIGN, $CLOCK_PHASE rounds ($STAGE_OUT), written by flow/clock_balance.tcl"
puts $report ""
puts $report [format "Register clock pins          %d" [dict size $above]]
puts $report [format "Aim of the window (ns)       %.3f" $SKEW_AIM]
puts $report [format "Middle of the window (ns)    %.3f at the start" $start_middle]
puts $report [format "Spread before (ns)           %.3f" $start_spread]
puts $report [format "Spread kept (ns)             %.3f, round %d" $best_spread $best_round]
puts $report ""
puts $report [format "%5s %6s %6s %6s %6s %9s %9s" round moves cells nets stuck resized routed]
foreach line $rounds {
  puts $report [format "%5d %6d %6d %6d %6d %9.3f %9.3f" {*}[lrange $line 0 6]]
}
foreach line $rounds {
  puts $report ""
  puts $report "Round [lindex $line 0]"
  puts $report [format "%-40s %-28s %-28s %s" cell before after spread]
  foreach move [lindex $line 7] {
    puts $report [format "%-40s %-28s %-28s %.3f" {*}$move]
  }
}
close $report
puts [format "clock balance: spread %.3f ns before, %.3f ns kept from round %d" $start_spread $best_spread $best_round]
