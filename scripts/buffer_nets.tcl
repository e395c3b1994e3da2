# ============================================================================
# buffer_nets.tcl : which nets take the placement and repair buffers
# ============================================================================
# A net is between the legs when its pins reach both the west leg's upper
# half and the south leg's east half.

source [file join [file dirname [info script]] .. flow stage.tcl]

set STAGE  [setting_from_env BUFFER_STAGE 9_final]
set REPORT [setting_from_env BUFFER_REPORT $BUILD_DIR/reports/buffer_nets.rpt]
load_stage $STAGE
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set KINDS {
  placement {rebuffer* split* gate_clone* sizeup* place* wire*}
  repair    {fanout* load_slew* max_length* max_cap*}
}

proc kind_of {name} {
  foreach {kind patterns} $::KINDS {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $kind }
    }
  }
  return ""
}

# Buffers and inverters, which the repairs also put in as pairs
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]
                || [string match "sg13g2_dlygate*" $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Sinks of a net through buffers: {count xmin ymin xmax ymax}
proc sinks_through {net} {
  set count 0
  set points {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [kind_of [$inst getName]] ne ""} {
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend queue $next }
        continue
      }
      incr count
      set b [$iterm getBBox]
      lappend points [list [$b xMin] [$b yMin]]
    }
    foreach bterm [$net getBTerms] {
      incr count
      set b [$bterm getBBox]
      lappend points [list [$b xMin] [$b yMin]]
    }
  }
  return [list $count $points]
}

set die [$block getDieArea]
set mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
set mid_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Original nets and the buffers on each
set roots [dict create]
foreach inst [$block getInsts] {
  set kind [kind_of [$inst getName]]
  if {$kind eq "" || ![is_buffer $inst]} { continue }
  set net [input_net $inst]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]] || [kind_of [[$driver getInst] getName]] eq ""} {
      break
    }
    set net [input_net [$driver getInst]]
  }
  if {$net eq "NULL"} { continue }
  dict lappend roots [$net getName] $kind
}

set table [dict create]
dict for {name kinds} $roots {
  set net [$block findNet $name]
  set driver [driver_of $net]
  if {$driver eq ""} {
    set source port
  } elseif {[[[$driver getInst] getMaster] isBlock]} {
    set source "SRAM output"
  } elseif {[[$driver getInst] findITerm CLK] ne "NULL"} {
    set source register
  } elseif {[string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
    set source "tie cell"
  } else {
    set source logic
  }
  lassign [sinks_through $net] count points
  if {$driver ne ""} {
    set b [$driver getBBox]
    lappend points [list [$b xMin] [$b yMin]]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set hpwl [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                  + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  set west_upper 0
  set south_east 0
  foreach p $points {
    lassign $p x y
    if {$x < $mid_x && $y > $mid_y} { set west_upper 1 }
    if {$x > $mid_x && $y < $mid_y} { set south_east 1 }
  }
  if {$west_upper && $south_east} {
    set span "between the legs"
  } elseif {$hpwl > 800} {
    set span "over 800 um"
  } else {
    set span "within 800 um"
  }
  set fanout [expr {$count > 8 ? "fanout over 8" : "fanout up to 8"}]
  foreach kind [lsort -unique $kinds] {
    set key [list $kind $source $span $fanout]
    if {![dict exists $table $key]} { dict set table $key {0 0} }
    lassign [dict get $table $key] nets buffers
    set buffers_here [llength [lsearch -all -exact $kinds $kind]]
    dict set table $key [list [incr nets] [expr {$buffers + $buffers_here}]]
  }
}

file mkdir [file dirname $REPORT]
set out [open $REPORT w]
puts $out "Placement and repair buffers of $STAGE by the net they serve, written by scripts/buffer_nets.tcl"
puts $out ""
puts $out [format "%-10s %-12s %-17s %-15s %6s %8s" kind driver span fanout nets buffers]
foreach key [lsort [dict keys $table]] {
  lassign $key kind source span fanout
  lassign [dict get $table $key] nets buffers
  puts $out [format "%-10s %-12s %-17s %-15s %6d %8d" $kind $source $span $fanout $nets $buffers]
}

# The nets with the most buffers
puts $out ""
puts $out "Nets with the most buffers"
set ranked [lsort -integer -decreasing -index 1 [lmap name [dict keys $roots] {
  list $name [llength [dict get $roots $name]]
}]]
foreach entry [lrange $ranked 0 9] {
  lassign $entry name buffers
  lassign [sinks_through [$block findNet $name]] count points
  puts $out [format "%8d buffers %6d sinks  %s" $buffers $count $name]
}
# ----------------------------------------------------------------------------
# Planned nets and tie cells
# ----------------------------------------------------------------------------
# Every cell between a planned net's driver and its sinks counts, whoever
# put it there. The limits of the settings are at most a quarter above the
# fanout-8 minimum on scan_en and the core reset, and a limit that the
# sinks of this layout no longer give is stale and fails.
set PLANNED_SHARE   1.25
set failures {}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc tree_cells {net} {
  set cells 0
  set area 0.0
  set sinks 0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        incr cells
        set area [expr {$area + [cell_area $inst]}]
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend queue $next }
      } else {
        incr sinks
      }
    }
  }
  return [list $sinks $cells $area]
}

# The hold repair can put buffers between the second stage and the bypass
# multiplexer, so the search goes through buffers.
proc synchronized_reset {sync} {
  set stage2 [lindex [find_instances "${sync}.stage2_q*"] 0]
  if {$stage2 eq ""} { error "no second stage in $sync" }
  set queue [list [[$stage2 findITerm Q] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match "sg13g2_mux2*" [[$inst getMaster] getName]]} {
        return [output_net $inst]
      }
      if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
        lappend queue [output_net $inst]
      }
    }
  }
  error "no bypass multiplexer behind [$stage2 getName]"
}

puts $out ""
puts $out "Planned nets, from the driver to the sinks"
puts $out [format "%-14s %7s %7s %10s %8s %7s  %s" net sinks cells "area (um2)" minimum limit verdict]
# Synthesis may fold the bypass of the fabric reset's copy in clk into the
# few registers that it clears, and that copy is only reported.
set planned [list \
    scan_en      [[$block findBTerm scan_en] getNet]       1 \
    core_reset   [synchronized_reset u_core_reset_sync]   1 \
    fabric_reset [[$block findBTerm hresetn] getNet]       0]
if {[catch {synchronized_reset u_fabric_reset_sync} net]} {
  puts $out [format "%-14s %s" fabric_core "bypass folded into logic, no net to report"]
} else {
  lappend planned fabric_core $net 0
}
foreach {name net judged} $planned {
  lassign [tree_cells $net] sinks cells area
  set minimum [expr {$sinks <= 8 ? 0 : ($sinks - 2) / 7}]
  set limit [expr {int(floor($PLANNED_SHARE * $minimum))}]
  if {$judged && [dict get $PLANNED_TREE_LIMITS $name] != $limit} {
    lappend failures "$name: the settings give a limit of [dict get $PLANNED_TREE_LIMITS $name],\
      $sinks sinks give $limit"
    set limit [dict get $PLANNED_TREE_LIMITS $name]
  }
  if {!$judged} {
    set verdict "reported"
  } elseif {$sinks == 0} {
    set verdict "FAIL: no sinks"
    lappend failures "$name has no sinks"
  } elseif {$cells > $limit} {
    set verdict "FAIL"
    lappend failures "$name has $cells cells, over $limit"
  } else {
    set verdict "pass"
  }
  puts $out [format "%-14s %7d %7d %10.0f %8d %7s  %s" $name $sinks $cells $area $minimum \
    [expr {$judged ? $limit : "-"}] $verdict]
}

set sram_ties 0
set sram_area 0.0
set sram_pins 0
set other_ties 0
set largest 0
foreach inst [$block getInsts] {
  if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} { continue }
  set net [output_net $inst]
  set on_sram 0
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      incr loads
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set on_sram 1
        incr sram_pins
      }
    }
  }
  if {$on_sram} {
    incr sram_ties
    set sram_area [expr {$sram_area + [cell_area $inst]}]
    set largest [expr {max($largest, $loads)}]
  } else {
    incr other_ties
  }
}
set tie_judged [expr {$STAGE eq "9_final"}]
puts $out ""
puts $out "Tie cells"
puts $out [format "%-22s %6d  (%.0f um2, %d tied pins, at most %d on one cell)" "on the SRAMs" $sram_ties $sram_area $sram_pins $largest]
puts $out [format "%-22s %6d" "elsewhere" $other_ties]
if {$tie_judged} {
  if {$sram_ties == 0 || $sram_ties > $SRAM_TIE_LIMIT} {
    lappend failures "$sram_ties tie cells on the SRAMs (limit $SRAM_TIE_LIMIT)"
  }
} else {
  puts $out "The SRAM ties are shared at routing, so the limit of $SRAM_TIE_LIMIT is judged on 9_final only."
}

puts $out ""
if {[llength $failures] > 0} {
  puts $out "buffer nets: FAIL ([join $failures {; }])"
} else {
  puts $out "buffer nets: PASS"
}
close $out
puts [read [open $REPORT]]
if {[llength $failures] > 0} {
  error "planned nets miss their targets: [join $failures {; }]"
}
