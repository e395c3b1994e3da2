# ============================================================================
# metal_eco.tcl : patched cones mapped onto spare cells in metal
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]
load_stage_corners 0_start
set ::clock_tree_built 1

set CONES_FILE       [setting_from_env ECO_CONES $BUILD_DIR/cones.tcl]
set BUDGET_FILE      [setting_from_env ECO_BUDGET $BUILD_DIR/spare_budget.tcl]
set FILL_MASTERS     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set MAX_FANOUT       8
set ADJUSTMENTS      {Metal2 0.40 Metal3 0.30 Metal4 0.15 Metal5 0.15}

source $CONES_FILE
source $BUDGET_FILE

set report_dir $BUILD_DIR/reports
file mkdir $report_dir
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Mapping onto the mix
# ----------------------------------------------------------------------------
# Each function is a list of steps: spare master, its input pins with their
# sources and its output with its target. A source or target is a pin of
# the patched cell (pin:NAME) or a net local to the function (net:NAME).
set MAPPING {
  inv    {{sg13g2_inv_1   {A pin:A} {Y pin:Y}}}
  buf    {{sg13g2_buf_2   {A pin:A} {X pin:X}}}
  nand2  {{sg13g2_nand2_1 {A pin:A B pin:B} {Y pin:Y}}}
  nor2   {{sg13g2_nor2_1  {A pin:A B pin:B} {Y pin:Y}}}
  nand3  {{sg13g2_nand3_1 {A pin:A B pin:B C pin:C} {Y pin:Y}}}
  nor3   {{sg13g2_nor3_1  {A pin:A B pin:B C pin:C} {Y pin:Y}}}
  nand4  {{sg13g2_nand4_1 {A pin:A B pin:B C pin:C D pin:D} {Y pin:Y}}}
  nor4   {{sg13g2_nor4_1  {A pin:A B pin:B C pin:C D pin:D} {Y pin:Y}}}
  a21oi  {{sg13g2_a21oi_1 {A1 pin:A1 A2 pin:A2 B1 pin:B1} {Y pin:Y}}}
  o21ai  {{sg13g2_o21ai_1 {A1 pin:A1 A2 pin:A2 B1 pin:B1} {Y pin:Y}}}
  a22oi  {{sg13g2_a22oi_1 {A1 pin:A1 A2 pin:A2 B1 pin:B1 B2 pin:B2} {Y pin:Y}}}
  xnor2  {{sg13g2_xnor2_1 {A pin:A B pin:B} {Y pin:Y}}}
  xor2   {{sg13g2_xnor2_1 {A pin:A B pin:B} {Y net:n}}
          {sg13g2_inv_1   {A net:n} {Y pin:X}}}
  nand2b {{sg13g2_inv_1   {A pin:A_N} {Y net:n}}
          {sg13g2_nand2_1 {A net:n B pin:B} {Y pin:Y}}}
  nor2b  {{sg13g2_inv_1   {A pin:B_N} {Y net:n}}
          {sg13g2_nor2_1  {A pin:A B net:n} {Y pin:Y}}}
  and2   {{sg13g2_nand2_1 {A pin:A B pin:B} {Y net:n}}
          {sg13g2_inv_1   {A net:n} {Y pin:X}}}
  or2    {{sg13g2_nor2_1  {A pin:A B pin:B} {Y net:n}}
          {sg13g2_inv_1   {A net:n} {Y pin:X}}}
  and3   {{sg13g2_nand3_1 {A pin:A B pin:B C pin:C} {Y net:n}}
          {sg13g2_inv_1   {A net:n} {Y pin:X}}}
  or3    {{sg13g2_nor3_1  {A pin:A B pin:B C pin:C} {Y net:n}}
          {sg13g2_inv_1   {A net:n} {Y pin:X}}}
  and4   {{sg13g2_nand4_1 {A pin:A B pin:B C pin:C D pin:D} {Y net:n}}
          {sg13g2_inv_1   {A net:n} {Y pin:X}}}
  or4    {{sg13g2_nor4_1  {A pin:A B pin:B C pin:C D pin:D} {Y net:n}}
          {sg13g2_inv_1   {A net:n} {Y pin:X}}}
  a21o   {{sg13g2_a21oi_1 {A1 pin:A1 A2 pin:A2 B1 pin:B1} {Y net:n}}
          {sg13g2_inv_1   {A net:n} {Y pin:X}}}
  o21a   {{sg13g2_o21ai_1 {A1 pin:A1 A2 pin:A2 B1 pin:B1} {Y net:n}}
          {sg13g2_inv_1   {A net:n} {Y pin:X}}}
  a221oi {{sg13g2_a22oi_1 {A1 pin:A1 A2 pin:A2 B1 pin:B1 B2 pin:B2} {Y net:n}}
          {sg13g2_inv_1   {A net:n} {Y net:m}}
          {sg13g2_nor2_1  {A net:m B pin:C1} {Y pin:Y}}}
}

proc function_of {master} {
  regsub {^sg13g2_} $master "" name
  regsub {_\d+$} $name "" name
  return $name
}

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

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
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

proc load_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend points [center [$iterm getInst]]
    }
  }
  return $points
}

# A net and the copies of it that buffers and inverter pairs drive.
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
      if {[string match "sg13g2_buf_*" $master]} {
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

# The copy of a released net nearest to a point, among those with room for
# one more load.
proc nearest_copy {net point} {
  set best ""
  foreach copy [buffered_copies $net] {
    if {[net_loads $copy] >= $::MAX_FANOUT} {
      continue
    }
    set here [net_point $copy]
    if {$here eq ""} {
      continue
    }
    set cost [distance $here $point]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $copy]
    }
  }
  if {$best eq ""} {
    error "no copy of [$net getName] has room for another load"
  }
  return [lindex $best 1]
}

# Marks are taken off every net and cell that the change touches and put
# back on the spare ties and tree nets afterwards, since a marked net takes
# no new connection.
set marked_nets [dict create]
proc release_mark {net} {
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    dict set ::marked_nets [$net getName] $net
    $net setDoNotTouch 0
  }
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Moves a pin from its net to another, and returns the net it left.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  release_mark $old
  release_mark $net
  touch $old
  touch $net
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  return $old
}

proc pins_of {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {\[ \\\[ \] \\\]} $name]]
}

# The clocks of the registers that a net reaches through gates
proc reached_clocks {net} {
  set clocks {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        foreach clock [get_property [sta_pin $clock_pin] clocks] {
          lappend clocks [get_name $clock]
        }
        continue
      }
      foreach out [pins_of $inst OUTPUT] {
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [lsort -unique $clocks]
}

proc group_of {spare} {
  return [join [lrange [split [$spare getName] _] 0 1] _]
}

# ----------------------------------------------------------------------------
# Free spares by master
# ----------------------------------------------------------------------------
set free [dict create]
foreach inst [$block getInsts] {
  if {[string match "${SPARE_PREFIX}g*" [$inst getName]]
      && ![string match "*_tie_*" [$inst getName]]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

proc take_spare {master point} {
  set best ""
  set best_distance 1e18
  foreach inst [dict get $::free $master] {
    set here [center $inst]
    set gap [distance $here $point]
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "no free spare $master"
  }
  set remaining {}
  foreach inst [dict get $::free $master] {
    if {$inst ne $best} {
      lappend remaining $inst
    }
  }
  dict set ::free $master $remaining
  return $best
}

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------
# A released driver gives its output net to the new logic, which keeps
# every load and buffer of that net. A register pin takes a new net.
set new_nets [dict create]
set released {}
foreach drive $eco_drives {
  lassign $drive kind inst_name pin_name source
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "$inst_name of the released netlist is not in the layout"
  }
  set iterm [$inst findITerm $pin_name]
  if {$kind eq "driver"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "$inst_name/$pin_name drives no net"
    }
    move_pin $iterm NULL
    lappend released $inst
    dict set new_nets $source $net
  } else {
    if {![dict exists $new_nets $source]} {
      dict set new_nets $source [odb::dbNet_create $block "eco_[string trim [string range $source 4 end] _]"]
    }
    move_pin $iterm [dict get $new_nets $source]
  }
}

foreach cell $eco_cells {
  foreach connection [lindex $cell 2] {
    set source [lindex $connection 1]
    if {[string match "new:*" $source] && ![dict exists $new_nets $source]} {
      dict set new_nets $source [odb::dbNet_create $block "eco_[string trim [string range $source 4 end] _]"]
    }
  }
}

# ----------------------------------------------------------------------------
# Wire budget of the change
# ----------------------------------------------------------------------------
# A spare may drive the wire that section 15.6 allows its master on the
# clocks of the registers that the change reaches. Routed wire came out up
# to a tenth longer than the span of its pins, so a spare is taken only
# where the span of its output net is within 80% of that wire.
set ROUTE_FACTOR 1.25

set change_clocks {}
foreach drive $eco_drives {
  lassign $drive kind inst_name pin_name source
  if {$kind eq "driver"} {
    lappend change_clocks {*}[reached_clocks [dict get $new_nets $source]]
  } else {
    set register [$block findInst $inst_name]
    foreach clock [get_property [sta_pin [$register findITerm CLK]] clocks] {
      lappend change_clocks [get_name $clock]
    }
  }
}
set change_clocks [lsort -unique $change_clocks]
if {[llength $change_clocks] == 0} {
  error "the change reaches no clocked register"
}

proc wire_budget {master} {
  set budget 1e9
  foreach clock $::change_clocks {
    set budget [expr {min($budget, [dict get [dict get $::spare_wire_budget $master] $clock])}]
  }
  return $budget
}

proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# ----------------------------------------------------------------------------
# Spares, chosen from the outputs back
# ----------------------------------------------------------------------------
# A patched cell is wanted at the mean of the drivers of the released nets
# that it reads and the loads of the net that it drives, which are already
# placed because the cells are taken from the change's outputs back. Its
# output spare is the nearest of its master whose output net stays within
# budget, and the other spares of its function are the nearest to that one.
set output_ref [dict create]
foreach cell $eco_cells {
  lassign $cell name master connections
  set function [function_of $master]
  if {![dict exists $MAPPING $function]} {
    error "no mapping of $master onto the mix"
  }
  foreach step [dict get $MAPPING $function] {
    lassign [lindex $step 2] pin target
    if {[string match "pin:*" $target]} {
      foreach connection $connections {
        if {[lindex $connection 0] eq [string range $target 4 end]} {
          dict set output_ref $name [lindex $connection 1]
        }
      }
    }
  }
}

set readers [dict create]
foreach cell $eco_cells {
  foreach connection [lindex $cell 2] {
    if {[lindex $connection 1] ne [dict get $output_ref [lindex $cell 0]]} {
      dict lappend readers [lindex $connection 1] [lindex $cell 0]
    }
  }
}

set level [dict create]
set pending [lmap cell $eco_cells {lindex $cell 0}]
while {[llength $pending] > 0} {
  set still {}
  foreach name $pending {
    set ref [dict get $output_ref $name]
    set readers_of [expr {[dict exists $readers $ref] ? [dict get $readers $ref] : {}}]
    set deepest -1
    set ready 1
    foreach reader $readers_of {
      if {![dict exists $level $reader]} {
        set ready 0
        break
      }
      set deepest [expr {max($deepest, [dict get $level $reader])}]
    }
    if {$ready} {
      dict set level $name [expr {$deepest + 1}]
    } else {
      lappend still $name
    }
  }
  if {[llength $still] == [llength $pending]} {
    error "the patched cells form a loop"
  }
  set pending $still
}
set order [lsort -command {apply {{a b} {expr {[dict get $::level $a] - [dict get $::level $b]}}}} [dict keys $level]]

set cells_by_name [dict create]
foreach cell $eco_cells {
  dict set cells_by_name [lindex $cell 0] $cell
}

set chosen [dict create]
set cell_point [dict create]
set place [dict create]
foreach name $order {
  lassign [dict get $cells_by_name $name] name master connections
  set ref [dict get $output_ref $name]
  set out_points {}
  if {[dict exists $new_nets $ref] && [net_loads [dict get $new_nets $ref]] > 0} {
    set out_points [load_points [dict get $new_nets $ref]]
  }
  if {[dict exists $readers $ref]} {
    foreach reader [dict get $readers $ref] {
      lappend out_points [dict get $cell_point $reader]
    }
  }
  set points $out_points
  foreach connection $connections {
    set source [lindex $connection 1]
    if {[string match "old:*" $source]} {
      set layout_net [$block findNet [string range $source 4 end]]
      if {$layout_net eq "NULL"} {
        error "net [string range $source 4 end] of the released netlist is not in the layout"
      }
      lappend points [net_point $layout_net]
    }
  }
  set wanted [mean_point $points]

  set steps [dict get $MAPPING [function_of $master]]
  set spares [dict create]
  set output_step -1
  for {set index 0} {$index < [llength $steps]} {incr index} {
    if {[string match "pin:*" [lindex [lindex $steps $index] 2 1]]} {
      set output_step $index
    }
  }
  set output_master [lindex [lindex $steps $output_step] 0]
  set candidates [lsort -real -index 0 [lmap inst [dict get $free $output_master] {
    list [distance [center $inst] $wanted] $inst
  }]]
  set pick [lindex [lindex $candidates 0] 1]
  foreach candidate $candidates {
    set inst [lindex $candidate 1]
    if {[span [concat [list [center $inst]] $out_points]] * $ROUTE_FACTOR / $dbu <= [wire_budget $output_master]} {
      set pick $inst
      break
    }
  }
  dict set free $output_master [lsearch -all -inline -not -exact [dict get $free $output_master] $pick]
  dict set spares $output_step $pick
  for {set index 0} {$index < [llength $steps]} {incr index} {
    if {$index != $output_step} {
      dict set spares $index [take_spare [lindex [lindex $steps $index] 0] [center $pick]]
    }
  }
  dict set chosen $name $spares
  dict set cell_point $name [center $pick]
  dict set place $name $wanted
}

# ----------------------------------------------------------------------------
# Wiring of the spares
# ----------------------------------------------------------------------------
set used {}
foreach cell $eco_cells {
  lassign $cell name master connections
  set pin_source [dict create]
  foreach connection $connections {
    dict set pin_source [lindex $connection 0] [lindex $connection 1]
  }
  set local [dict create]
  set steps [dict get $MAPPING [function_of $master]]
  for {set index 0} {$index < [llength $steps]} {incr index} {
    lassign [lindex $steps $index] spare_master inputs output
    set spare [dict get [dict get $chosen $name] $index]
    $spare setDoNotTouch 0
    lappend used [list $spare $name $master [dict get $place $name]]
    foreach {pin source} [concat $inputs $output] {
      lassign [split $source :] kind key
      if {$kind eq "pin"} {
        set reference [dict get $pin_source $key]
        if {[string match "old:*" $reference]} {
          set net [nearest_copy [$block findNet [string range $reference 4 end]] [center $spare]]
        } else {
          set net [dict get $new_nets $reference]
        }
      } else {
        if {![dict exists $local $key]} {
          dict set local $key [odb::dbNet_create $block "eco_[string trim $name _]_$key"]
        }
        set net [dict get $local $key]
      }
      move_pin [$spare findITerm $pin] $net
    }
  }
}

# ----------------------------------------------------------------------------
# Released cells
# ----------------------------------------------------------------------------
# A released cell keeps its place. Each input goes to the nearest spare tie
# with a free place, which the used spares' inputs left, and its output
# stays open. A driver that is left without a load is released too.
proc nearest_tie {point} {
  set best ""
  foreach inst [find_instances "$::SPARE_PREFIX*_tie_*"] {
    set net [[$inst findITerm L_LO] getNet]
    if {[net_loads $net] >= $::MAX_FANOUT} {
      continue
    }
    set cost [distance [center $inst] $point]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  if {$best eq ""} {
    error "no spare tie has room"
  }
  return [lindex $best 1]
}

proc releasable {inst} {
  set master [$inst getMaster]
  if {[string match "${::SPARE_PREFIX}*" [$inst getName]] || [$master isBlock]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK GATE}} {
      return 0
    }
  }
  return 1
}

set queue $released
set released {}
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[lsearch -exact $released $inst] >= 0} {
    continue
  }
  lappend released $inst
  $inst setDoNotTouch 0
  foreach iterm [pins_of $inst OUTPUT] {
    move_pin $iterm NULL
  }
  foreach iterm [pins_of $inst INPUT] {
    set net [$iterm getNet]
    move_pin $iterm [nearest_tie [center $inst]]
    if {$net eq "NULL" || [net_loads $net] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && [releasable [$driver getInst]]} {
      lappend queue [$driver getInst]
    }
  }
}

# Nets that the change left without any pin
set emptied 0
dict for {net_name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $net_name
    if {[dict exists $marked_nets $net_name]} {
      dict unset marked_nets $net_name
    }
    odb::dbNet_destroy $net
    incr emptied
  }
}

# Spare gates and ties keep their marks, used or not.
dict for {net_name net} $marked_nets {
  $net setDoNotTouch 1
}
foreach entry $used {
  [lindex $entry 0] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
dict for {net_name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route \
  -output_drc $report_dir/eco_route_drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -verbose 1

# No diode can be placed in a metal-only change, so the router's layer
# jumps must clear every antenna.
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after the metal-only route"
}

save_final_stage
write_verilog -remove_cells $FILL_MASTERS $BUILD_DIR/9_final.v

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
restore_cut_resistance
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $BUILD_DIR/9_final.spef
read_corner_parasitics $BUILD_DIR/9_final.spef
report_stage_slack 9_final

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Every spare used, with its group, the place that its patched cell wanted
# and its distance from it, and the routed wire that it drives against the
# budget of its master on the clocks of the registers that it reaches. The
# wire budget assumes the whole period for ten spare stages, so every path
# through a spare is also timed here, against the setup bar of section 9.7
# and the hold aim of the ECO (section 9.6). The stage times with the
# functional constraints of the product's fastest grade, whose bar is 5% of
# its period (7.143 ns for thebe_fbc, 8.333 ns for thebe_fbc_qhd).
set SETUP_BAR [setting_from_env SPARE_SETUP_BAR [by_product {fhd 0.36 qhd 0.42}]]
set HOLD_AIM  0.060

proc slack_of {iterm kind} {
  set slack [get_property [sta_pin $iterm] $kind]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

proc wire_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($::dbu)}]
}

set rows {}
set over 0
set late 0
set early 0
set largest_distance 0
set largest_wire 0
foreach entry $used {
  lassign $entry spare cell master point
  set output [lindex [pins_of $spare OUTPUT] 0]
  set net [$output getNet]
  set length [wire_length $net]
  set gap [expr {[distance [center $spare] $point] / double($dbu)}]
  set clocks [reached_clocks $net]
  set budget 1e9
  foreach clock $clocks {
    set budget [expr {min($budget, [dict get [dict get $spare_wire_budget [[$spare getMaster] getName]] $clock])}]
  }
  set setup [slack_of $output slack_max]
  set hold  [slack_of $output slack_min]
  set verdict {}
  if {$length > $budget} {
    lappend verdict WIRE
    incr over
  }
  if {$setup < $SETUP_BAR} {
    lappend verdict SETUP
    incr late
  }
  if {$hold < $HOLD_AIM} {
    lappend verdict HOLD
    incr early
  }
  set largest_distance [expr {max($largest_distance, $gap)}]
  set largest_wire [expr {max($largest_wire, $length)}]
  lappend rows [format "  %-26s %-10s %-10s %7.1f %7.1f %6.1f  %-12s %6.1f %5.0f %7.3f %7.3f  %-5s %s" \
    [$spare getName] [group_of $spare] [string trim $cell _] \
    [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] $gap \
    [$net getName] $length $budget $setup $hold [join $clocks ,] \
    [expr {[llength $verdict] ? [join $verdict ,] : "ok"}]]
}

# Every net that the stage routed again, ties included, with its wire and
# the worst slack through its driver.
set net_rows {}
foreach net_name [lsort -dictionary [dict keys $touched]] {
  set net [dict get $touched $net_name]
  set driver [net_driver $net]
  if {$driver eq ""} {
    set driver_name "-"
    set setup 1e9
    set hold 1e9
  } else {
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set setup [slack_of $driver slack_max]
    set hold  [slack_of $driver slack_min]
  }
  lappend net_rows [format "  %-40s %-40s %4d %7.1f %9s %9s" $net_name $driver_name [net_loads $net] \
    [wire_length $net] [expr {$setup >= 1e9 ? "-" : [format %.3f $setup]}] \
    [expr {$hold >= 1e9 ? "-" : [format %.3f $hold]}]]
}

set report [open $report_dir/metal_eco.rpt w]
puts $report "Metal-only ECO on the final layout, written by flow/metal_eco.tcl"
puts $report ""
puts $report [format "%-34s %d" "patched cells" [llength $eco_cells]]
puts $report [format "%-34s %d" "spare cells used" [llength $used]]
puts $report [format "%-34s %d" "released cells" [llength $released]]
puts $report [format "%-34s %d" "nets left without a pin" $emptied]
puts $report [format "%-34s %d" "nets routed again by the stage" [dict size $touched]]
puts $report [format "%-34s %.1f um" "largest spare distance" $largest_distance]
puts $report [format "%-34s %.1f um" "longest spare wire" $largest_wire]
puts $report [format "%-34s %d" "spares over their wire budget" $over]
puts $report [format "%-34s %d" "spares under the setup bar" $late]
puts $report [format "%-34s %d" "spares under the hold aim" $early]
puts $report [format "%-34s %d" "antenna violations" $antennas]
puts $report ""
puts $report "Spares used: name, group, patched cell, wanted x and y (um), distance (um), driven net,"
puts $report "wire (um), budget (um), setup and hold slack (ns), clocks, result"
foreach row $rows {
  puts $report $row
}
puts $report ""
puts $report "Released cells: name, master, place (um)"
foreach inst $released {
  lassign [$inst getLocation] x y
  puts $report [format "  %-30s %-18s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report ""
puts $report "Nets routed again by the stage: net, driver, loads, wire (um), setup and hold slack (ns)"
foreach row $net_rows {
  puts $report $row
}
close $report
puts [read [open $report_dir/metal_eco.rpt]]

set paths [open $report_dir/eco_paths.rpt w]
close $paths
foreach entry $used {
  report_checks -path_delay max -through [sta_pin [lindex [pins_of [lindex $entry 0] OUTPUT] 0]] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report_dir/eco_paths.rpt
  report_checks -path_delay min -through [sta_pin [lindex [pins_of [lindex $entry 0] OUTPUT] 0]] \
    -digits 3 >> $report_dir/eco_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/eco_paths.rpt

if {$over + $late + $early > 0} {
  error "$over spares over their wire budget, $late under the setup bar and $early under the hold aim, see $report_dir/metal_eco.rpt"
}
