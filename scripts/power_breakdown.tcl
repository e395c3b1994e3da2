# ============================================================================
# power_breakdown.tcl : workload power of the final layout by part
# ============================================================================
# The power of each instance comes from the sign-off command's power check
# (power/instances.tsv), and the parts from the final database.

source [file join [file dirname [info script]] .. flow stage.tcl]

set STAGE  [setting_from_env POWER_STAGE 9_final]
set TSV    [setting_from_env POWER_TSV \
  $REPO_DIR/$BUILD_ROOT/signoff/[by_product {fhd thebe_fbc qhd thebe_fbc_qhd}]/power/instances.tsv]
# Power goal in mW of the sign-off configuration that made the figures
set GOAL   [setting_from_env POWER_GOAL ""]
set REPORT [setting_from_env POWER_REPORT $BUILD_DIR/reports/power_breakdown.rpt]

if {![file exists $TSV]} {
  error "no instance power report at $TSV: run the sign-off command's power check first"
}
load_stage $STAGE
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Every net reached from a clock port through buffers, inverters and clock
# gates. A net behind a gate is marked gated, and each gate's fanout (cells
# and register bits on its subtree) is counted on the way.
proc is_clock_gate {master} { return [string match "sg13g2_*lgcp_*" $master] }
proc is_repeater {master} {
  return [expr {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]
                || [string match "sg13g2_dlygate*" $master]}]
}

set clock_nets [dict create]      ;# net name -> gate name or ""
set clock_cells [dict create]     ;# inst name -> tree name
set gate_bits [dict create]
set gate_buffers [dict create]
set queue {}
foreach port {clk hclk} {
  set net [[$block findBTerm $port] getNet]
  dict set clock_nets [$net getName] ""
  lappend queue [list $net "" $port]
}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net gate tree
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set next_gate $gate
    if {[is_clock_gate $master] && $pin eq "CLK"} {
      set next_gate [$inst getName]
      dict set gate_bits [$inst getName] 0
      dict set gate_buffers [$inst getName] 0
    } elseif {[is_repeater $master]} {
      if {$gate ne ""} { dict incr gate_buffers $gate }
    } else {
      continue
    }
    dict set clock_cells [$inst getName] $tree
    foreach out [$inst getITerms] {
      set next [$out getNet]
      if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $clock_nets [$next getName]]} {
        dict set clock_nets [$next getName] $next_gate
        lappend queue [list $next $next_gate $tree]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------------
set KINDS {
  "port buffers"               {input* output*}
  "hold cells"                 {hold*}
  "placement buffers"          {rebuffer* split* gate_clone* sizeup* place* wire*}
  "repair buffers (limits)"    {fanout* load_slew* max_length* max_cap*}
  "antenna diodes"             {ANTENNA*}
}

proc part_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return "SRAM [lindex [split [regsub {\.g_macro\.u_macro$} $name ""] .] end]"
  }
  if {[string match "spare_*" $name]} { return "spare cells" }
  if {[string match "tree_*" $name]} { return "planned trees and root delays" }
  if {[dict exists $::clock_cells $name]} {
    if {[is_clock_gate $master]} {
      if {[string match "clockgate*" $name]} { return "clock gates, synthesized" }
      return "clock gates, register-file entries"
    }
    return "clock-tree buffers"
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set net [[$clock_pin getNet] getName]
    if {[dict exists $::clock_nets $net]} {
      set gate [dict get $::clock_nets $net]
      if {$gate ne ""} {
        dict incr ::gate_bits $gate
        return "registers behind a gate"
      }
      return "registers, free-running"
    }
    return "registers, other clock"
  }
  if {[string match "sg13g2_fill*" $master] || [string match "sg13g2_decap*" $master]} {
    return "fill"
  }
  if {[string match "sg13g2_tie*" $master]} { return "tie cells" }
  foreach {kind patterns} $::KINDS {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $kind }
    }
  }
  if {[string match "*_clock_tap*" $name] || [string match "*_root" $name]} {
    return "clock-tree buffers"
  }
  set unit [unit_of $name]
  if {$unit eq ""} {
    # Synthesized gates carry no unit name: the unit is that of the nearest
    # register, SRAM or output port that the gate feeds (see below).
    return "logic"
  }
  return "logic $unit"
}

# The unit of a named cell: the first part of its name, and in the coding
# core the second part too where that names a unit.
proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2 || ![string match "u_*" [lindex $parts 0]]} {
    return ""
  }
  set unit [lindex $parts 0]
  if {$unit eq "u_code_core" && [string match "u_*" [lindex $parts 1]] && [llength $parts] > 2} {
    append unit .[lindex $parts 1]
  }
  return $unit
}

# Each unnamed gate takes the unit of the nearest sink that it feeds: a
# breadth-first walk backwards from the data inputs of named registers and
# SRAMs, one level of gates at a time.
proc label_logic {block} {
  set labels [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set unit [unit_of [$inst getName]]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      set unit [unit_of [$inst getName]]
    } else {
      continue
    }
    if {$unit eq ""} { set unit "top level" }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [list [$iterm getNet] $unit]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend frontier [list [$bterm getNet] "top level"]
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item net unit
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set driver [$iterm getInst]
        set name [$driver getName]
        if {[dict exists $labels $name] || [$driver findITerm CLK] ne "NULL"
            || [[$driver getMaster] isBlock]} {
          continue
        }
        dict set labels $name $unit
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [list [$input getNet] $unit]
          }
        }
      }
    }
    set frontier $next
  }
  return $labels
}

set logic_units [label_logic $block]
set parts [dict create]
set part_of_inst [dict create]
foreach inst [$block getInsts] {
  set part [part_of $inst]
  if {$part eq "logic"} {
    set name [$inst getName]
    set part "logic [expr {[dict exists $logic_units $name] ? [dict get $logic_units $name] : {unreached}}]"
  }
  dict set part_of_inst [string map {\\ ""} [$inst getName]] $part
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
  if {![dict exists $parts $part]} {
    dict set parts $part [list 0 0.0 0.0 0.0 0.0 0.0]
  }
  lassign [dict get $parts $part] count a internal switching leakage total
  dict set parts $part [list [incr count] [expr {$a + $area}] $internal $switching $leakage $total]
}

# ----------------------------------------------------------------------------
# Power of each instance, from the sign-off report
# ----------------------------------------------------------------------------
set file [open $TSV]
gets $file header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "unexpected header in $TSV: $header"
}
set unmatched 0
set rows 0
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6} { error "unparsed line in $TSV: $line" }
  lassign $fields name cell internal switching leakage total
  set name [string map {\\ ""} $name]
  if {![dict exists $part_of_inst $name]} {
    if {[incr unmatched] <= 5} { puts "not in the database: $name" }
    continue
  }
  incr rows
  set part [dict get $part_of_inst $name]
  lassign [dict get $parts $part] count area i s l t
  dict set parts $part [list $count $area [expr {$i + $internal}] [expr {$s + $switching}] \
    [expr {$l + $leakage}] [expr {$t + $total}]]
}
close $file
if {$unmatched > 0} {
  error "$unmatched instances of $TSV are not in the database of $STAGE"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir [file dirname $REPORT]
set out [open $REPORT w]
puts $out "Workload power of $DESIGN by part, written by scripts/power_breakdown.tcl"
puts $out "Database: $STAGE; power of each instance: [file tail [file dirname $TSV]]/[file tail $TSV]"
puts $out "($rows instances with power; net switching power is counted at the driving cell)"
puts $out ""
puts $out [format "%-40s %7s %11s %9s %9s %9s %9s" part cells "area um2" "int mW" "sw mW" "leak uW" "total mW"]
set sum [list 0 0.0 0.0 0.0 0.0 0.0]
foreach part [lsort [dict keys $parts]] {
  lassign [dict get $parts $part] count area internal switching leakage total
  puts $out [format "%-40s %7d %11.0f %9.3f %9.3f %9.2f %9.3f" $part $count $area \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e6}] [expr {$total * 1e3}]]
  set new {}
  foreach a $sum b [list $count $area $internal $switching $leakage $total] { lappend new [expr {$a + $b}] }
  set sum $new
}
lassign $sum count area internal switching leakage total
puts $out [format "%-40s %7d %11.0f %9.3f %9.3f %9.2f %9.3f" total $count $area \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e6}] [expr {$total * 1e3}]]
set over_goal 0
if {$GOAL ne ""} {
  set over_goal [expr {$total * 1e3 > $GOAL}]
  puts $out [format "%-40s %7s %11s %9s %9s %9s %9.3f  %s" "goal, at most" "" "" "" "" "" $GOAL \
    [expr {$over_goal ? "FAIL" : "PASS"}]]
}

# Gates by register bits behind them and buffers in their subtree
puts $out ""
puts $out "Clock gates by register bits behind them"
puts $out [format "%-12s %7s %9s %9s" bits gates "buffers" "bits"]
set histogram [dict create]
dict for {gate bits} $gate_bits {
  set bin [expr {$bits <= 8 ? $bits : ($bits <= 16 ? "9-16" : ($bits <= 32 ? "17-32" : ">32"))}]
  if {![dict exists $histogram $bin]} { dict set histogram $bin {0 0 0} }
  lassign [dict get $histogram $bin] g b n
  dict set histogram $bin [list [incr g] [expr {$b + [dict get $gate_buffers $gate]}] [expr {$n + $bits}]]
}
foreach bin {0 1 2 3 4 5 6 7 8 9-16 17-32 >32} {
  if {[dict exists $histogram $bin]} {
    puts $out [format "%-12s %7d %9d %9d" $bin {*}[dict get $histogram $bin]]
  }
}
close $out
puts [read [open $REPORT]]
if {$over_goal} {
  error [format "workload power %.3f mW is over the goal of %s mW" [expr {$total * 1e3}] $GOAL]
}
