# ============================================================================
# clock_net_compare.tcl : core clock nets and register arrivals of one view
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

set STAGE  [setting_from_env CLOCK_STAGE 9_final]
set SPEF   [setting_from_env CLOCK_SPEF ""]
set OUTPUT [setting_from_env CLOCK_NETS_OUT $BUILD_DIR/reports/clock_nets_$STAGE.tsv]

read_kit_views
read_db $BUILD_DIR/$STAGE.odb
set_thread_count $NUM_THREADS
source $RC_FILE
if {$SPEF ne ""} {
  if {![file readable $SPEF]} {
    error "no parasitics '$SPEF'"
  }
  read_spef $SPEF
}
set ::clock_tree_built 1
read_sdc $SDC_FUNC
if {$SPEF eq ""} {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The edge that reaches the registers as a rising one: a fall on nets behind
# an odd number of inverters.
proc arrival {name {inverted 0}} {
  set value [get_property [get_pins $name] [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
  if {![string is double -strict $value] || abs($value) > 1e3} {
    return ""
  }
  return $value
}

proc is_clock_cell {master} {
  return [expr {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]
                || [string match "sg13g2_*lgcp*" $master]}]
}

# ----------------------------------------------------------------------------
# Nets of the core clock, from the port down
# ----------------------------------------------------------------------------
# Each net is classed by what it drives and where it lies: behind a clock
# gate (gated), on an SRAM tap chain (tap), or ahead of the gates (trunk,
# into gates, ungated leaf).
set start [[$block findBTerm $CORE_CLOCK] getNet]
set queue [list [list $start 0 "" 0]]
set seen  [dict create]
set rows  {}
set parent [dict create]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net gated up inverted
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  dict set parent [$net getName] $up

  set driver ""
  set loads {}
  set registers 0
  set gates 0
  set buffers 0
  set srams 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lappend loads $iterm
    if {[string match "sg13g2_*lgcp*" $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr gates
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] 1 [$net getName] $inverted]
          }
        }
      }
    } elseif {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
      incr buffers
      set flip [string match "sg13g2_inv_*" $master]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $gated [$net getName] [expr {$inverted ^ $flip}]]
        }
      }
    } elseif {[string match "RM_IHPSG13*" $master]} {
      incr srams
    } else {
      incr registers
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]

  # Stage delay: from the driver's input to the latest and earliest load.
  if {$driver ne ""} {
    set drive_inst [$driver getInst]
    set driver_master [[$drive_inst getMaster] getName]
    set in_inverted [expr {$inverted ^ [string match "sg13g2_inv_*" $driver_master]}]
    set in_arrival ""
    foreach iterm [$drive_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && ([[$iterm getMTerm] getName] eq "A" || [[$iterm getMTerm] getName] eq "CLK")} {
        set in_arrival [arrival [pin_name $iterm] $in_inverted]
      }
    }
    set out_arrival [arrival [pin_name $driver] $inverted]
  } else {
    set in_arrival 0.0
    set out_arrival 0.0
    set driver_master port
  }
  set load_arrivals {}
  foreach iterm $loads {
    set value [arrival [pin_name $iterm] $inverted]
    if {$value ne ""} {
      lappend load_arrivals $value
    }
  }
  if {[llength $load_arrivals] == 0 || $in_arrival eq "" || $out_arrival eq ""} {
    continue
  }
  set latest [tcl::mathfunc::max {*}$load_arrivals]
  set earliest [tcl::mathfunc::min {*}$load_arrivals]

  set name [$net getName]
  if {[string match "*clock_tap*" $name]} {
    set class tap
  } elseif {$gated} {
    set class gated
  } elseif {$gates > 0} {
    set class into_gates
  } elseif {$registers > 0} {
    set class ungated_leaf
  } else {
    set class trunk
  }
  lappend rows [format "%s\t%s\t%s\t%d\t%d\t%d\t%d\t%.1f\t%.4f\t%.4f\t%.4f\t%.4f\t%s" $name $class $driver_master \
    [llength $loads] $registers $gates $srams $span $in_arrival $out_arrival $earliest $latest $up]
}

# ----------------------------------------------------------------------------
# Register arrivals and their nets
# ----------------------------------------------------------------------------
set registers {}
foreach pin [get_pins -of_objects [all_registers -clock $CORE_CLOCK] -filter "direction==input && is_clock"] {
  set master [get_property [get_property $pin instance] ref_name]
  if {![string match "sg13g2_*" $master] || [string match "sg13g2_slgcp*" $master]} {
    continue
  }
  set name [get_full_name $pin]
  set value [arrival $name]
  if {$value eq ""} {
    continue
  }
  set iterm [$block findITerm $name]
  set net [[$iterm getNet] getName]
  set chain {}
  while {$net ne ""} {
    lappend chain $net
    set net [expr {[dict exists $parent $net] ? [dict get $parent $net] : ""}]
  }
  lappend registers [format "%s\t%.4f\t%s" $name $value [join $chain ,]]
}

file mkdir [file dirname $OUTPUT]
set channel [open $OUTPUT w]
puts $channel "# core clock nets of $DESIGN, $STAGE, parasitics: [expr {$SPEF eq {} ? {placement estimate} : [file tail $SPEF]}]"
puts $channel "net\tclass\tdriver\tloads\tregisters\tgates\tsrams\tspan_um\tdriver_in_ns\tdriver_out_ns\tearliest_ns\tlatest_ns\tparent"
puts $channel [join $rows \n]
close $channel

set channel [open [file rootname $OUTPUT]_registers.tsv w]
puts $channel "pin\tarrival_ns\tnets"
puts $channel [join $registers \n]
close $channel
puts "clock nets: [llength $rows] nets, [llength $registers] registers written to $OUTPUT"
