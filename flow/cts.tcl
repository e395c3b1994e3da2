# ============================================================================
# cts.tcl : clock trees, early SRAM clocks and timing repair
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
load_stage_corners 6_place

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The SRAM clock taps aim SRAM_CLOCK_ADVANCE ahead of the mean register
# arrival (flow/settings.tcl). A tap is driven again after the setup repair
# if it has left the tolerance.
#
# A leaf cluster spans up to 120 um. At 60 um the 5,415 gated register bits
# hung on 2,147 leaf buffers, 3.3 bits each, since the bits of one gate lie
# further apart than that; at 120 um the leaves take close to the eight pins
# that the fanout limit allows (run record 08).
set CLUSTER_SIZE           8
set CLUSTER_DIAMETER       [setting_from_env CTS_CLUSTER_DIAMETER 120]
set SRAM_TAP_MASTER        sg13g2_buf_8
set TAP_SPACING            400
set TAP_STAGE_DELAY        0.10
set TAP_OFFSET             10.0
set TRUNK_DELAY_MASTER     sg13g2_buf_8
set TRUNK_DELAY_LIMIT      10
set HOLD_MARGIN            [setting_from_env CTS_HOLD_MARGIN 0.060]
set RECOVER_SETUP_MARGIN   [setting_from_env RECOVER_SETUP_MARGIN 0.60]
set SRAM_HOLD_UNCERTAINTY  0.15

# Options that only the installed tree builder takes come from the make
# include of the tools.
set CTS_OPTIONS [setting_from_env CTS_OPTIONS ""]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets its own buffer, so that the outside load and
# driver meet one known cell. Clock inputs are left to the tree.
buffer_ports -inputs -outputs
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The SRAM clock pins are left out of the tree and tapped from an earlier
# point of it afterwards, so that the macros see the clock ahead of the
# registers around them.
set srams [find_instances "*u_macro"]
if {[llength $srams] != 6} {
  error "expected 6 SRAMs, found [llength $srams]"
}
foreach sram $srams {
  [$sram findITerm $SRAM_CLOCK_PIN] disconnect
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The builder picks its own buffer spacing. A fixed spacing of 160 um strung
# the trunk from the south-west pin into more than 30 levels.
clock_tree_synthesis \
  -sink_clustering_size $CLUSTER_SIZE \
  -sink_clustering_max_diameter $CLUSTER_DIAMETER \
  {*}$CTS_OPTIONS

# A clock with only a few registers can be left without a buffer, which
# leaves its port driving the sinks directly.
foreach clock_port [list $CORE_CLOCK $FABRIC_CLOCK] {
  set net [[$block findBTerm $clock_port] getNet]
  set unbuffered 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_inv_*" $master]} {
      incr unbuffered
    }
  }
  if {$unbuffered > 0} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
      -buffer_name ${clock_port}_root -net_name ${clock_port}_root
    puts "clock $clock_port: root buffer added for $unbuffered direct loads"
  }
}

# ----------------------------------------------------------------------------
# scan_en branch of the clock gates
# ----------------------------------------------------------------------------
# The tree builder moves each clock gate toward the registers behind it, up
# to 2 mm from where the trees stage found it, and the gate's test enable
# then hung on a leaf far away. The branch is built again where the gates
# stand now (Specification, section 16).
source [file join $FLOW_DIR tree_build.tcl]
set scan_root [$block findNet tree_scan_en_root_net]
if {$scan_root eq "NULL"} {
  error "the scan_en tree has no root"
}
tree_mark tree_scan_en* 0
set gate_pins [tree_remove scan_en_gates $scan_root]
set other_loads [expr {[llength [$scan_root getITerms]] - 1 - [llength $gate_pins]}]
set levels [tree_build scan_en_gates $gate_pins $scan_root 0.20 0 [expr {$MAX_FANOUT - $other_loads}]]
tree_mark tree_scan_en* 1
puts "scan_en branch of the clock gates: [llength $gate_pins] gates, buffers by level $levels"

set ::clock_tree_built 1
estimate_parasitics -placement
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read, so they are read again
# whenever the parasitics change.
read_stage_modes

# ----------------------------------------------------------------------------
# Early SRAM clock taps
# ----------------------------------------------------------------------------
# Every net of the core clock tree that is reached from the port through
# buffers and inverters alone, with its inversion count. Nets behind a clock gate are
# never candidates, because the SRAMs take the free-running clock.
proc ungated_tree_nets {port_name} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port_name] getNet]
  set found [dict create $start 0]
  set queue [list $start]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_buf_*" $master]} {
        set flip 0
      } elseif {[string match "sg13g2_inv_*" $master]} {
        set flip 1
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        set next [$out getNet]
        if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $found $next]} {
          dict set found $next [expr {([dict get $found $net] + $flip) % 2}]
          lappend queue $next
        }
      }
    }
  }
  return $found
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      return [get_property [get_pins $name] arrival_max_rise]
    }
  }
  return [get_property [get_ports [[lindex [$net getBTerms] 0] getName]] arrival_max_rise]
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest pin of the net to the point, as {distance x y} in database units.
proc nearest_pin {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [pin_center $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

# Repeaters from the source net to the tap input: the first count evenly
# spaced on the line between them, and the padding stages beside the tap.
# Returns the instances and nets made, for removal.
proc build_tap_chain {source tap count padding name from_x from_y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::SRAM_TAP_MASTER]
  lassign [$tap getLocation] tap_x tap_y
  set made {}
  set previous $source
  for {set i 1} {$i <= $count + $padding} {incr i} {
    set step [expr {min($i, $count + 1)}]
    set x [expr {$from_x + ($tap_x - $from_x) * $step / ($count + 1)}]
    set y [expr {$from_y + ($tap_y - $from_y) * $step / ($count + 1)}]
    set repeater [odb::dbInst_create $block $master "${name}_$i"]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_${i}_net"]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $previous
    [$repeater findITerm X] connect $net
    lappend made $repeater $net
    set previous $net
  }
  [$tap findITerm A] connect $previous
  return $made
}

proc remove_tap_chain {tap made} {
  [$tap findITerm A] disconnect
  foreach {repeater net} $made {
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
}

# One tap buffer serves each facing pair, placed in the channel midway
# between the two clock pins. An SRAM that faces no other gets a tap of its
# own, TAP_OFFSET beyond its pin edge.
set tap_pairs {}
foreach {upper lower} [concat $ROW_SRAMS $LINE_SRAMS] {
  set upper_inst [lindex [find_instances "*${upper}?g_macro?u_macro"] 0]
  set lower_inst [lindex [find_instances "*${lower}?g_macro?u_macro"] 0]
  if {[$upper_inst getOrient] eq "R0" && [$lower_inst getOrient] eq "MX"} {
    lappend tap_pairs [list $upper $lower]
  } else {
    lappend tap_pairs [list $upper] [list $lower]
  }
}

set tap_master [[ord::get_db] findMaster $SRAM_TAP_MASTER]
foreach pair $tap_pairs {
  set clock_pins {}
  foreach wrapper $pair {
    set sram [lindex [find_instances "*${wrapper}?g_macro?u_macro"] 0]
    lappend clock_pins [$sram findITerm $SRAM_CLOCK_PIN]
  }
  lassign [pin_center [lindex $clock_pins end]] x1 y1
  if {[llength $clock_pins] == 2} {
    lassign [pin_center [lindex $clock_pins 0]] x0 y0
    set tap_x [expr {($x0 + $x1) / 2}]
    set tap_y [expr {($y0 + $y1) / 2}]
  } else {
    set offset [expr {round($TAP_OFFSET * $dbu)}]
    set tap_x $x1
    set tap_y [expr {[$sram getOrient] eq "MX" ? $y1 + $offset : $y1 - $offset}]
  }
  set tap_name "[lindex $pair 0]_clock_tap"
  set tap [odb::dbInst_create $block $tap_master $tap_name]
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "${tap_name}_net"]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  foreach pin $clock_pins {
    $pin connect $tap_net
  }
}

# The taps hang on a root of their own, a buffer beside the driver of the
# earliest uninverted tree net that has room for one more load. Taps taken
# from the tree's own upper nets loaded them with long wires, which made the
# registers' mean arrival drift by 0.36 ns and the far row SRAMs land 0.63
# ns early at best (run record 13, attempt B).
proc build_tap_root {} {
  set block [ord::get_db_block]
  set earliest {}
  dict for {net inversions} [ungated_tree_nets $::CORE_CLOCK] {
    if {$inversions != 0 || [net_loads $net] >= $::MAX_FANOUT || [llength [$net getBTerms]] > 0} {
      continue
    }
    set arrival [net_arrival $net]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $net]
    }
  }
  lassign $earliest arrival net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::SRAM_TAP_MASTER] sram_clock_tap_root]
  $root setLocation {*}[$driver getLocation]
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block sram_clock_tap_root_net]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $net
  [$root findITerm X] connect $root_net
  puts [format "SRAM tap root on %s, arrival %.3f ns" [$net getName] $arrival]
  return $root_net
}

# Drives the tap of one pair from the tap root through repeaters, one for
# each stretch of TAP_SPACING, and padding stages beside the tap that bring
# its SRAMs' clock to the target. The chain without padding is timed first,
# and the padding that its lateness calls for is then tried with one stage
# more and one less.
proc drive_tap {pair target root_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap_name "[lindex $pair 0]_clock_tap"
  set tap [$block findInst $tap_name]
  lassign [$tap getLocation] tap_x tap_y
  set sram [lindex [find_instances "*[lindex $pair 0]?g_macro?u_macro"] 0]
  set probe "[$sram getName]/$::SRAM_CLOCK_PIN"
  set root [lindex [$root_net getITerms] 0]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [pin_center $iterm] from_x from_y
    }
  }
  set distance [expr {(abs($tap_x - $from_x) + abs($tap_y - $from_y)) / double($dbu)}]
  set repeaters [expr {int($distance / $::TAP_SPACING)}]

  set trials {}
  set made [build_tap_chain $root_net $tap $repeaters 0 $tap_name $from_x $from_y]
  estimate_parasitics -placement
  set bare [get_property [get_pins $probe] arrival_max_rise]
  remove_tap_chain $tap $made
  set padding [expr {max(0, round(($target - $bare) / $::TAP_STAGE_DELAY))}]
  lappend trials [list [expr {abs($bare - $target)}] $bare 0]
  foreach extra [lsort -unique -integer [list $padding [expr {$padding + 1}] [expr {max(0, $padding - 1)}]]] {
    if {$extra == 0} {
      continue
    }
    set made [build_tap_chain $root_net $tap $repeaters $extra $tap_name $from_x $from_y]
    estimate_parasitics -placement
    set arrival [get_property [get_pins $probe] arrival_max_rise]
    remove_tap_chain $tap $made
    lappend trials [list [expr {abs($arrival - $target)}] $arrival $extra]
  }
  foreach trial $trials {
    puts [format "tap trial %s: %d repeaters over %.0f um, %d padding, arrival %.3f, target %.3f" \
      [lindex $pair 0] $repeaters $distance [lindex $trial 2] [lindex $trial 1] $target]
  }
  lassign [lindex [lsort -real -index 0 $trials] 0] miss arrival padding
  set made [build_tap_chain $root_net $tap $repeaters $padding $tap_name $from_x $from_y]
  return [list [join $pair " "] [$root_net getName] $repeaters $padding $made]
}

proc tap_advance {pair register_arrival} {
  set sram [lindex [find_instances "*[lindex $pair 0]?g_macro?u_macro"] 0]
  set arrival [get_property [get_pins "[$sram getName]/$::SRAM_CLOCK_PIN"] arrival_max_rise]
  return [expr {$register_arrival - $arrival}]
}

# Delay stages between a tree net and every load but the tap root, so that
# the registers below it see the clock later and the taps can lead them.
proc delay_trunk {net stage} {
  set block [ord::get_db_block]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set location [[$iterm getInst] getLocation]
    }
  }
  set name "clock_trunk_delay_$stage"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::TRUNK_DELAY_MASTER] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block "${name}_net"]
  $out_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "sram_clock_tap_root"} {
      $iterm disconnect
      $iterm connect $out_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  return $out_net
}

set tap_root_net [build_tap_root]

# The far row SRAMs lie about 1.9 mm of wire from the tap root, which their
# chain crosses in about 1.3 ns, while the registers' mean arrival is about
# 1.85 ns. The trunk below the tap root is therefore delayed, one stage at a
# time, until the latest bare chain lands within the tolerance of the aim.
set bare_arrivals {}
foreach pair $tap_pairs {
  set tap [$block findInst "[lindex $pair 0]_clock_tap"]
  set sram [lindex [find_instances "*[lindex $pair 0]?g_macro?u_macro"] 0]
  lassign [$tap getLocation] tap_x tap_y
  foreach iterm [$tap_root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [pin_center $iterm] from_x from_y
    }
  }
  set distance [expr {(abs($tap_x - $from_x) + abs($tap_y - $from_y)) / double($dbu)}]
  set made [build_tap_chain $tap_root_net $tap [expr {int($distance / $TAP_SPACING)}] 0 \
    "[lindex $pair 0]_clock_tap" $from_x $from_y]
  estimate_parasitics -placement
  lappend bare_arrivals [get_property [get_pins "[$sram getName]/$SRAM_CLOCK_PIN"] arrival_max_rise]
  remove_tap_chain $tap $made
}
set latest_tap [tcl::mathfunc::max {*}$bare_arrivals]
foreach iterm [[$block findInst sram_clock_tap_root] getITerms] {
  if {[[$iterm getMTerm] getName] eq "A"} {
    set trunk_net [$iterm getNet]
  }
}
set trunk_stages 0
set register_arrival [mean_clock_arrival $CORE_CLOCK slow]
while {$latest_tap + $SRAM_CLOCK_ADVANCE - $register_arrival > $SRAM_TAP_TOLERANCE
       && $trunk_stages < $TRUNK_DELAY_LIMIT} {
  incr trunk_stages
  delay_trunk $trunk_net $trunk_stages
  estimate_parasitics -placement
  set register_arrival [mean_clock_arrival $CORE_CLOCK slow]
}
puts [format "core clock: latest bare tap %.3f ns, %d trunk delay stages, mean register arrival %.3f ns" \
  $latest_tap $trunk_stages $register_arrival]

set target [expr {$register_arrival - $SRAM_CLOCK_ADVANCE}]
puts [format "core clock: mean register arrival %.3f ns, SRAM target %.3f ns" \
  $register_arrival $target]
set tap_report {}
foreach pair $tap_pairs {
  set line [drive_tap $pair $target $tap_root_net]
  lappend tap_report [lrange $line 0 3]
  dict set tap_chains [lindex $pair 0] [lindex $line 4]
}
set_dont_touch [get_cells clock_trunk_delay_*]
set_dont_touch [get_cells *_clock_tap*]
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# Three of the five worst hold paths of release 1.0 ended at scan inputs,
# between neighbours of a chain on different leaves of the tree. The chains
# are ordered again leaf by leaf before any hold repair.
source [file join $FLOW_DIR scan_reorder.tcl]
# Spare registers stay out of the chains (Specification, section 15).
set scan_registers 0
foreach inst [$block getInsts] {
  if {[lsearch -exact [dict values $SCAN_CELL_MAP] [[$inst getMaster] getName]] >= 0
      && ![string match "${SPARE_PREFIX}*" [$inst getName]]} {
    incr scan_registers
  }
}
set chained [reorder_scan_chains $BUILD_DIR/scan_chains.txt]
if {$chained != $scan_registers} {
  error "scan chains hold $chained of $scan_registers scan registers"
}

estimate_parasitics -placement
read_stage_modes

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
report_stage_slack 7_cts_tree

# SRAM inputs need more hold margin than the registers, so their clock pins
# carry 0.1 ns of hold uncertainty above the clock's own during the repair.
set sram_clock_pins [get_pins "*u_macro/$SRAM_CLOCK_PIN"]
set_clock_uncertainty -hold $SRAM_HOLD_UNCERTAINTY $sram_clock_pins

repair_timing -setup

# Area recovery: cells on paths with slack to spare are sized down while
# every path keeps RECOVER_SETUP_MARGIN by the placed estimate, which the
# routed and extracted layout has always bettered at 140 MHz. Without it the
# layout with the long reset nets against crosstalk came to 811,354 um2,
# over the area goal of 809,500 um2 (run record 13, attempt G). At the
# path-group bar of 0.36 ns in its place, the worst routed path of thebe_fbc
# kept 0.381 ns against 0.656 ns and the layout took 1,444 um2 more of setup
# buffers (run record 18, attempt B).
repair_timing -recover_power 100 -setup_margin $RECOVER_SETUP_MARGIN

# The setup repair resizes and moves the leaves, which shifted the mean
# register arrival by 0.22 ns in run record 13 (attempt A). A tap whose
# advance has left the tolerance is driven again for the new mean, before
# hold is repaired against it.
detailed_placement
estimate_parasitics -placement
set register_arrival [mean_clock_arrival $CORE_CLOCK slow]
set target [expr {$register_arrival - $SRAM_CLOCK_ADVANCE}]
set trimmed {}
foreach pair $tap_pairs {
  set advance [tap_advance $pair $register_arrival]
  if {abs($advance - $SRAM_CLOCK_ADVANCE) <= $SRAM_TAP_TOLERANCE} {
    continue
  }
  set tap_name "[lindex $pair 0]_clock_tap"
  set tap [$block findInst $tap_name]
  unset_dont_touch [get_cells ${tap_name}*]
  remove_tap_chain $tap [dict get $tap_chains [lindex $pair 0]]
  set line [drive_tap $pair $target $tap_root_net]
  dict set tap_chains [lindex $pair 0] [lindex $line 4]
  set index [lsearch -index 0 $tap_report [join $pair " "]]
  set tap_report [lreplace $tap_report $index $index [lrange $line 0 3]]
  set_dont_touch [get_cells ${tap_name}*]
  lappend trimmed [format "%s %.3f" [join $pair " "] $advance]
}
if {[llength $trimmed] > 0} {
  puts "SRAM taps driven again after setup repair: [join $trimmed {, }]"
  detailed_placement
  estimate_parasitics -placement
}

repair_timing -hold -hold_margin $HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS

unset_clock_uncertainty -hold $sram_clock_pins

detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 7_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage_slack 7_cts

set register_arrival [mean_clock_arrival $CORE_CLOCK slow]
set report [open $BUILD_DIR/reports/7_cts_clock.rpt w]
puts $report "Clock tree of $DESIGN, written by flow/cts.tcl"
puts $report ""
puts $report [format "Mean register clock arrival (slow)  %.3f ns" $register_arrival]
puts $report ""
puts $report [format "%-28s %-24s %9s %8s" "SRAM pair" "tree net" repeaters padding]
foreach line $tap_report {
  puts $report [format "%-28s %-24s %9d %8d" {*}$line]
}
puts $report ""
puts $report [format "%-40s %9s %9s %s" SRAM arrival advance verdict]
foreach pin [get_pins "*u_macro/$SRAM_CLOCK_PIN"] {
  set arrival [get_property $pin arrival_max_rise]
  set advance [expr {$register_arrival - $arrival}]
  set verdict [expr {abs($advance - $SRAM_CLOCK_ADVANCE) <= $SRAM_TAP_TOLERANCE ? "PASS" : "FAIL"}]
  puts $report [format "%-40s %9.3f %9.3f %s" [get_full_name [get_property $pin instance]] \
    $arrival $advance $verdict]
}
puts $report ""

# Skew is the spread of the late arrivals over the register clock pins, and
# insertion the mean arrival that the port budgets count from, both at the
# slow corner (Specification, section 11).
puts $report [format "%-6s %9s %9s %9s %9s %15s %9s %s" clock registers earliest latest skew insertion target verdict]
foreach {clock skew_limit insertion_low insertion_high} $CLOCK_TREE_TARGETS {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "direction==input && is_clock"] {
    set cell [get_property $pin instance]
    set master [get_property $cell ref_name]
    if {![string match "sg13g2_*" $master] || [string match "sg13g2_slgcp*" $master]} {
      continue
    }
    # A spare register that no leaf reaches yet has no arrival.
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
      lappend arrivals $arrival
    }
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  set insertion [mean_clock_arrival $clock slow]
  set verdict PASS
  if {$skew > $skew_limit || $insertion < $insertion_low || $insertion > $insertion_high} {
    set verdict FAIL
  }
  puts $report [format "%-6s %9d %9.3f %9.3f %9.3f %15.3f %9s %s" $clock [llength $arrivals] \
    $earliest $latest $skew $insertion "$skew_limit, $insertion_low-$insertion_high" $verdict]
}
puts $report ""
close $report

report_clock_skew -setup -digits 3 >> $BUILD_DIR/reports/7_cts_clock.rpt
report_clock_skew -hold -digits 3 >> $BUILD_DIR/reports/7_cts_clock.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $BUILD_DIR/reports/7_cts_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -digits 3 >> $BUILD_DIR/reports/7_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $BUILD_DIR/reports/7_cts_timing.rpt
report_design_area

