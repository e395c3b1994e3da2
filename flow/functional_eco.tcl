# ============================================================================
# functional_eco.tcl : patched cones copied into the routed layout
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
load_stage_corners 0_start
set ::clock_tree_built 1

set CONES_FILE       [setting_from_env ECO_CONES $BUILD_DIR/cones.tcl]
set START_CHAINS     [setting_from_env ECO_START_CHAINS $REPO_DIR/build/layout/scan_chains.txt]
set HOLD_TARGET      0.115
set ADJUSTMENTS      {Metal2 0.40 Metal3 0.30 Metal4 0.15 Metal5 0.15}
set EXTRACTION_RULES $FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules
set MAX_FANOUT       8
set FILL_MASTERS     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set report_dir $BUILD_DIR/reports
file mkdir $report_dir
set db    [ord::get_db]
set block [ord::get_db_block]
set log   [open $report_dir/eco_changes.txt w]

# Sign-off's corners scale one nominal extraction, as the hold ECO of the
# flow does (Specification, section 9.6).
proc read_corner_parasitics {nominal} {
  set python [setting_from_env PYTHON_EXE python3]
  foreach {corner scenes} {slow {slow shift_slow} fast {fast shift_fast}} {
    set scaled $::BUILD_DIR/start_$corner.spef
    exec $python $::REPO_DIR/scripts/corner_spef.py $corner $nominal $scaled
    foreach scene $scenes {
      read_spef -corner $scene $scaled
    }
  }
  read_stage_modes
}

read_corner_parasitics $BUILD_DIR/0_start.spef
report_stage_slack eco_start

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_point {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [center [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# A net and the copies of it that buffers, delay cells and inverter pairs
# drive. Nets behind an odd number of inverters are passed through only.
proc buffered_copies {net} {
  set copies [list $net]
  set seen [dict create [$net getName] 1]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current parity
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
        set out [[$inst findITerm X] getNet]
        set next $parity
      } elseif {[string match "sg13g2_inv_*" $master]} {
        set out [[$inst findITerm Y] getNet]
        set next [expr {1 - $parity}]
      } else {
        continue
      }
      if {$out eq "NULL" || [$out getSigType] ne "SIGNAL" || [dict exists $seen [$out getName]]} {
        continue
      }
      dict set seen [$out getName] 1
      lappend queue [list $out $next]
      if {$next == 0} {
        lappend copies $out
      }
    }
  }
  return $copies
}

# The copy nearest to a point, among those with room for one more load. A
# port's own net is taken only where no buffer stands behind the port.
proc nearest_copy {net point} {
  set best ""
  set copies [buffered_copies $net]
  foreach copy $copies {
    if {[net_loads $copy] >= $::MAX_FANOUT} {
      continue
    }
    if {[llength [$copy getBTerms]] > 0 && [llength $copies] > 1} {
      continue
    }
    set here [net_point $copy]
    if {$here eq ""} {
      continue
    }
    # A delay cell drives a released path that hold repair tuned, and it is
    # weak, so its output takes new loads only where no other copy can.
    set cost [distance $here $point]
    set driver [net_driver $copy]
    if {$driver ne "" && [string match "sg13g2_dlygate*" [[[$driver getInst] getMaster] getName]]} {
      incr cost 100000000
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $copy]
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [lindex $best 1]
}

# A load on a released net: the nearest copy with room takes it. Where no
# copy has room, a buffer beside the new loads is fed from the nearest copy,
# and takes over that copy's nearest released load, so no fanout grows.
set eco_buffers [dict create]
set buffer_count 0
proc attach_load {iterm net point} {
  global block db eco_buffers buffer_count added_insts log
  set copy [nearest_copy $net $point]
  if {$copy ne ""} {
    if {[$iterm getNet] ne $copy} {
      $iterm disconnect
      $iterm connect $copy
    }
    return
  }
  set best ""
  set copies [buffered_copies $net]
  foreach candidate $copies {
    if {[llength [$candidate getBTerms]] > 0 && [llength $copies] > 1} {
      continue
    }
    set cost [distance [net_point $candidate] $point]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $candidate]
    }
  }
  set source [lindex $best 1]
  if {![dict exists $eco_buffers [$source getName]]} {
    incr buffer_count
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "eco_buffer_$buffer_count"]
    set out [odb::dbNet_create $block "eco_buffer_${buffer_count}_net"]
    set moved ""
    foreach load [$source getITerms] {
      if {[$load isOutputSignal] || [lsearch -exact $added_insts [$load getInst]] >= 0} {
        continue
      }
      # a buffer or inverter of the tree is moved last, since a subtree
      # would then wait on the new buffer
      set cost [distance [center [$load getInst]] $point]
      if {[string match "sg13g2_buf_*" [[[$load getInst] getMaster] getName]] ||
          [string match "sg13g2_inv_*" [[[$load getInst] getMaster] getName]]} {
        incr cost 100000000
      }
      if {$moved eq "" || $cost < [lindex $moved 0]} {
        set moved [list $cost $load]
      }
    }
    set load [lindex $moved 1]
    $load disconnect
    $load connect $out
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $out
    lassign $point x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend added_insts $buffer
    dict set eco_buffers [$source getName] $out
    puts $log "buffer added    [$buffer getName] on [$source getName], taking [[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  $iterm disconnect
  $iterm connect [dict get $eco_buffers [$source getName]]
}

# ----------------------------------------------------------------------------
# Cones from the patched netlist
# ----------------------------------------------------------------------------
source $CONES_FILE

remove_fillers

# Every released cell stays LOCKED through the edits, the repairs and the
# routing, and the stage stops if any of them has moved.
set released [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set released [$inst getName] [$inst getLocation]
  }
}
proc check_released {step} {
  global block released
  set moved {}
  dict for {name location} $released {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $location} {
      lappend moved "$name from $location to [$inst getLocation]"
    }
  }
  if {[llength $moved] > 0} {
    error "ECO: released cells moved in $step: [join $moved {, }]"
  }
}

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Released nets that the patch reads, found by their driver's name first,
# because repair may have renamed the net but not the cell.
set boundary [dict create]
foreach entry $eco_boundary {
  lassign $entry reference candidates
  set found ""
  foreach candidate $candidates {
    lassign $candidate name driver pin
    if {$driver ne "" && [set inst [$block findInst $driver]] ne "NULL"} {
      set found [[$inst findITerm $pin] getNet]
    } elseif {[set net [$block findNet $name]] ne "NULL"} {
      set found $net
    } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
      set found [$port getNet]
    }
    if {$found ne "" && $found ne "NULL"} {
      break
    }
  }
  if {$found eq "" || $found eq "NULL"} {
    error "ECO: no net in the layout for $reference"
  }
  dict set boundary $reference $found
}

# New nets keep the patched netlist's names, unless the layout has the name.
set new_nets [dict create]
proc reference_net {reference} {
  global block boundary new_nets
  if {[string match "old:*" $reference]} {
    return [dict get $boundary $reference]
  }
  if {![dict exists $new_nets $reference]} {
    set name [string range $reference 4 end]
    if {[$block findNet $name] ne "NULL"} {
      set name "eco$name"
    }
    dict set new_nets $reference [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $reference]
}

set added_insts {}
foreach entry $eco_new_registers {
  lassign $entry name plain clock
  set master [$db findMaster [dict get $SCAN_CELL_MAP $plain]]
  set inst [odb::dbInst_create $block $master $name]
  lappend added_insts $inst
  puts $log "register added  $name [$master getName] on $clock"
}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] "eco$name"]
  foreach pin $pins {
    lassign $pin pin_name reference
    [$inst findITerm $pin_name] connect [reference_net $reference]
  }
  lappend added_insts $inst
  puts $log "cell added      [$inst getName] $master_name"
}

# Changed registers take their new data pins, and the released cones that
# no longer drive anything are swept.
set released_nets {}
foreach entry $eco_register_pins {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [reference_net $reference]
  if {$old ne "NULL" && [lsearch -exact [buffered_copies $net] $old] >= 0} {
    continue
  }
  if {$old ne "NULL"} {
    lappend released_nets [$old getName]
    $iterm disconnect
    puts $log "register pin    $name/$pin from [$old getName] to [$net getName]"
  }
  $iterm connect $net
}

set removed {}
set queue $released_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0 || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_*df*" $master] || [string match "RM_*" $master] || [string match "sg13g2_slgcp*" $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
      lappend queue [$input getName]
    }
  }
  lappend removed [list [$inst getName] $master]
  puts $log "cell removed    [$inst getName] $master"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Placement beside the logic
# ----------------------------------------------------------------------------
# Leaves of a clock: nets behind the port through buffers and inverter
# pairs, ahead of any clock gate, that clock registers.
proc clock_leaves {port} {
  global block
  set leaves {}
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_buf_*" $master]} {
        lappend queue [list [[$inst findITerm X] getNet] $parity]
      } elseif {[string match "sg13g2_inv_*" $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      } elseif {[string match "sg13g2_*df*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks > 0 && $parity == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaves [dict create]
foreach port {clk hclk} {
  dict set leaves $port [clock_leaves $port]
}

proc sink_center {leaf} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [center [$iterm getInst]] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Each new cell starts at the mean of the nets it joins, and cells inside
# the cone follow their neighbours until the points settle.
proc anchor_points {inst placed} {
  global new_nets
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[lsearch -exact [dict values $new_nets] $net] < 0} {
      set point [net_point $net]
      if {$point ne ""} {
        lappend points $point
      }
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} {
        continue
      }
      if {[dict exists $placed [$peer getName]]} {
        lappend points [dict get $placed [$peer getName]]
      } elseif {[$peer getPlacementStatus] ne "NONE" && [$peer getPlacementStatus] ne "UNPLACED"} {
        lappend points [center $peer]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

set targets [dict create]
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  foreach inst $added_insts {
    set points [anchor_points $inst $targets]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set next [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set targets $next
}

proc place_new_cells {step} {
  detailed_placement
  check_released $step
}

# Each new register takes the leaf of its clock with room for one more sink
# nearest to its logic, and stands within LEAF_REACH of that leaf's sinks,
# so the tree's skew holds. The cone cells then follow again.
set LEAF_REACH 30000
set leaf_of [dict create]
set reserved [dict create]
foreach entry $eco_new_registers {
  lassign $entry name plain clock
  set target [dict get $targets $name]
  set best ""
  foreach leaf [dict get $leaves $clock] {
    set taken [expr {[dict exists $reserved [$leaf getName]] ? [dict get $reserved [$leaf getName]] : 0}]
    if {[net_loads $leaf] + $taken >= $MAX_FANOUT} {
      continue
    }
    set cost [distance [sink_center $leaf] $target]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $leaf]
    }
  }
  if {$best eq ""} {
    error "ECO: no leaf of $clock with room for $name"
  }
  lassign $best cost leaf
  dict set leaf_of $name $leaf
  dict incr reserved [$leaf getName]
  lassign [sink_center $leaf] cx cy
  if {$cost > $LEAF_REACH} {
    set scale [expr {double($LEAF_REACH) / $cost}]
    set target [list [expr {$cx + ([lindex $target 0] - $cx) * $scale}] [expr {$cy + ([lindex $target 1] - $cy) * $scale}]]
  }
  dict set targets $name $target
}
set register_names [lmap entry $eco_new_registers {lindex $entry 0}]
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added_insts {
    if {[lsearch -exact $register_names [$inst getName]] >= 0} {
      continue
    }
    set points [anchor_points $inst $targets]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set targets [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

foreach inst $added_insts {
  set name [$inst getName]
  if {![dict exists $targets $name]} {
    error "ECO: no place for $name"
  }
  lassign [dict get $targets $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
place_new_cells placement
foreach inst $added_insts {
  lassign [dict get $targets [$inst getName]] x y
  lassign [center $inst] px py
  puts $log [format "placed          %s at (%.1f, %.1f), %.1f um from its target" [$inst getName] \
    [expr {$px / 1000.0}] [expr {$py / 1000.0}] [expr {[distance [list $x $y] [list $px $py]] / 1000.0}]]
}

# Each released net that a new cell reads is taken from its nearest
# buffered copy with room for the load.
set new_names [dict values $new_nets]
foreach inst $added_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[lsearch -exact $new_names $net] >= 0} {
      continue
    }
    attach_load $iterm $net [center $inst]
  }
}

# ----------------------------------------------------------------------------
# Clock, reset and scan of the new registers
# ----------------------------------------------------------------------------
set clock_of [dict create]
foreach entry $eco_new_registers {
  lassign $entry name plain clock
  dict set clock_of $name $clock
  set inst [$block findInst $name]
  set leaf [dict get $leaf_of $name]
  if {[net_loads $leaf] >= $MAX_FANOUT} {
    error "ECO: leaf [$leaf getName] has no room left for $name"
  }
  [$inst findITerm CLK] connect $leaf
  set sce [$inst findITerm SCE]
  set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
  $sce connect $scan_enable
  attach_load $sce $scan_enable [center $inst]
  puts $log [format "register clock  %s on %s, %.1f um from its sinks' center" $name [$leaf getName] \
    [expr {[distance [sink_center $leaf] [center $inst]] / 1000.0}]]
}

# Each new register, or synchronizer pair, joins a chain of its clock after
# the nearest register that may be followed: never a chain's last register
# nor a synchronizer's first stage, so pairs stay adjacent and no chain ends
# on a first stage. A register on the new one's own leaf comes first, so the
# shift between them stays on one leaf.
set LEAF_PENALTY 1000000
# The clock port behind a register's clock pin, through the tree and gates
proc clock_port {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match "sg13g2_slgcp*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The release's chain order, as its clock tree stage wrote it. Hold cells
# stand between some neighbours since then, so the order is not traced.
set chains [dict create]
set chain_in [open $START_CHAINS]
while {[gets $chain_in line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set index [lindex [split $line " "] 0]
  set name [string range $line [expr {[string length $index] + 1}] end]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: chain register $name is not in the layout"
  }
  dict lappend chains $index $inst
}
close $chain_in
set chain_clock [dict create]
dict for {index insts} $chains {
  dict set chain_clock $index [clock_port [[[lindex $insts 0] findITerm CLK] getNet]]
  puts $log "chain           $index on [dict get $chain_clock $index], [llength $insts] registers"
}

set units {}
foreach entry $eco_new_registers {
  set name [lindex $entry 0]
  if {[string match "*$SYNC_FIRST_STAGE*" $name]} {
    continue
  }
  set inst [$block findInst $name]
  set first ""
  set d_net [[$inst findITerm D] getNet]
  set driver [net_driver $d_net]
  if {$driver ne "" && [string match "*$SYNC_FIRST_STAGE*" [[$driver getInst] getName]]} {
    set first [$driver getInst]
  }
  if {$first ne ""} {
    lappend units [list $first $inst]
  } else {
    lappend units [list $inst]
  }
}

foreach unit $units {
  set head [lindex $unit 0]
  set tail [lindex $unit end]
  set clock [dict get $clock_of [$head getName]]
  set best ""
  dict for {index insts} $chains {
    if {[dict get $chain_clock $index] ne $clock} {
      continue
    }
    for {set i 0} {$i < [llength $insts] - 1} {incr i} {
      set member [lindex $insts $i]
      if {[string match "*$SYNC_FIRST_STAGE*" [$member getName]]} {
        continue
      }
      set cost [distance [center $member] [center $head]]
      if {[[$member findITerm CLK] getNet] ne [dict get $leaf_of [$head getName]]} {
        incr cost $LEAF_PENALTY
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $i]
      }
    }
  }
  lassign $best cost index position
  set insts [dict get $chains $index]
  set next [lindex $insts [expr {$position + 1}]]
  set scd [$next findITerm SCD]
  set link [$scd getNet]
  $scd disconnect
  [$head findITerm SCD] connect $link
  if {$tail ne $head} {
    [$tail findITerm SCD] connect [[$head findITerm Q] getNet]
  }
  $scd connect [[$tail findITerm Q] getNet]
  dict set chains $index [linsert $insts [expr {$position + 1}] {*}$unit]
  set same [expr {$cost < $LEAF_PENALTY ? "same leaf" : "other leaf"}]
  puts $log "scan            [join [lmap inst $unit {$inst getName}] { + }] into chain $index after [[lindex $insts $position] getName] ($same)"
}

set chain_file [open $BUILD_DIR/scan_chains.txt w]
puts $chain_file "# Scan chains of $DESIGN, written by flow/functional_eco.tcl (release 1.2 registers inserted)"
dict for {index insts} $chains {
  foreach inst $insts {
    puts $chain_file "$index [$inst getName]"
  }
}
close $chain_file

global_connect

# ----------------------------------------------------------------------------
# Repair of the new paths
# ----------------------------------------------------------------------------
read_stage_modes
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

repair_timing -hold -hold_margin $HOLD_TARGET {*}$HOLD_REPAIR_OPTIONS
check_released "hold repair"

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    puts $log "repair          $name [[$inst getMaster] getName]"
  }
}
place_new_cells "placement after repair"
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set touched [dict create]
foreach inst [concat $added_insts $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $released_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $log "summary         [llength $added_insts] cells added by the patch, [llength $removed] removed, [llength $changed] added or resized by repair, [dict size $touched] nets routed again"
close $log

global_route -end_incremental
detailed_route \
  -output_drc $report_dir/8_eco_drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -verbose 1
check_released routing
dict for {name location} $released {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Hold on the routed ECO
# ----------------------------------------------------------------------------
# The first repair timed the new nets on estimates. On the layout's own
# extraction, a second round mends any endpoint still under the aim, such as
# a released sink of a leaf that gained a register, and routes its cells.
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $BUILD_DIR/8_eco_routed.spef
read_corner_parasitics $BUILD_DIR/8_eco_routed.spef
report_stage_slack 8_eco_routed

# Every placed cell, the first round's included, is held this time.
set held {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin $HOLD_TARGET {*}$HOLD_REPAIR_OPTIONS
check_released "hold repair on the routed layout"
set second {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend second $inst
  }
}
if {[llength $second] > 0} {
  place_new_cells "placement of the second repair"
  set touched [dict create]
  foreach inst $second {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {[llength $second] > 0} {
  detailed_route \
    -output_drc $report_dir/8_eco_drc2.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer $MAX_ROUTING_LAYER \
    -verbose 1
}
check_released "second routing"
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set log [open $report_dir/eco_changes.txt a]
foreach inst $second {
  puts $log "repair, routed  [$inst getName] [[$inst getMaster] getName]"
}
puts $log "summary         [llength $second] cells added or resized by the second hold repair"
close $log

save_stage 8_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $BUILD_DIR/8_eco.spef
read_corner_parasitics $BUILD_DIR/8_eco.spef
report_stage_slack 8_eco
