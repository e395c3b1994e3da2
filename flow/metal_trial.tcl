# ============================================================================
# metal_trial.tcl : release 1.2's change rebuilt from spares in metal
# ============================================================================
# Trial of the metal-only method (Thebe-FBC Specification, section 15.5) on
# the final layout. The ten registers and 42 gates that release 1.2 added
# are taken for a change still to be made: each is replaced, pin for pin,
# by spare cells of the plan's mix near it, and the replaced cells keep
# their places with their inputs on the freed tie places and their outputs
# open. No cell is added, removed or moved, so only the wiring of Metal1 to
# Metal5 changes. Each spare register takes the name of the register that
# it replaces, so that the checks pair registers by name.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] trial_patch.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]
load_stage_corners 9_final
set ::clock_tree_built 1

set TRIAL_DIR [setting_from_env TRIAL_DIR $BUILD_DIR/../trial/layout]
file mkdir $TRIAL_DIR/reports
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Mapping onto the mix
# ----------------------------------------------------------------------------
# Each function is a list of steps: spare master, its input pins with their
# sources and its output with its target. A source or target is a pin of
# the replaced gate (pin:NAME) or a net of the change (net:NAME).
set MAPPING {
  inv    {{sg13g2_inv_1   {A pin:A} {Y pin:Y}}}
  nand2  {{sg13g2_nand2_1 {A pin:A B pin:B} {Y pin:Y}}}
  nor2   {{sg13g2_nor2_1  {A pin:A B pin:B} {Y pin:Y}}}
  nand3  {{sg13g2_nand3_1 {A pin:A B pin:B C pin:C} {Y pin:Y}}}
  nor3   {{sg13g2_nor3_1  {A pin:A B pin:B C pin:C} {Y pin:Y}}}
  nor4   {{sg13g2_nor4_1  {A pin:A B pin:B C pin:C D pin:D} {Y pin:Y}}}
  a22oi  {{sg13g2_a22oi_1 {A1 pin:A1 A2 pin:A2 B1 pin:B1 B2 pin:B2} {Y pin:Y}}}
  o21ai  {{sg13g2_o21ai_1 {A1 pin:A1 A2 pin:A2 B1 pin:B1} {Y pin:Y}}}
  xnor2  {{sg13g2_xnor2_1 {A pin:A B pin:B} {Y pin:Y}}}
  nor2b  {{sg13g2_inv_1   {A pin:B_N} {Y net:n}}
          {sg13g2_nor2_1  {A pin:A B net:n} {Y pin:Y}}}
  and2   {{sg13g2_nand2_1 {A pin:A B pin:B} {Y net:n}}
          {sg13g2_inv_1   {A net:n} {Y pin:X}}}
  or2    {{sg13g2_nor2_1  {A pin:A B pin:B} {Y net:n}}
          {sg13g2_inv_1   {A net:n} {Y pin:X}}}
  and3   {{sg13g2_nand3_1 {A pin:A B pin:B C pin:C} {Y net:n}}
          {sg13g2_inv_1   {A net:n} {Y pin:X}}}
  and4   {{sg13g2_nand4_1 {A pin:A B pin:B C pin:C D pin:D} {Y net:n}}
          {sg13g2_inv_1   {A net:n} {Y pin:X}}}
  a21o   {{sg13g2_a21oi_1 {A1 pin:A1 A2 pin:A2 B1 pin:B1} {Y net:n}}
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
# Free spares by master
# ----------------------------------------------------------------------------
set free [dict create]
foreach inst [$block getInsts] {
  if {[string match "${SPARE_PREFIX}g*" [$inst getName]]
      && ![string match "*_tie_*" [$inst getName]]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

proc take_spare {master x y} {
  set best ""
  set best_distance 1e18
  foreach inst [dict get $::free $master] {
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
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
  lappend ::distances [expr {$best_distance / double($::dbu)}]
  return $best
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

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
set distances {}
set used_spares 0
set new_nets 0
foreach {name master} $TRIAL_GATES {
  set gate [$block findInst $name]
  if {$gate eq "NULL" || [[$gate getMaster] getName] ne $master} {
    error "gate $name of $master is not in the layout"
  }
  set function [function_of $master]
  if {![dict exists $MAPPING $function]} {
    error "no mapping for $master"
  }
  lassign [$gate getLocation] gate_x gate_y
  $gate setDoNotTouch 0

  set local [dict create]
  set freed {}
  foreach step [dict get $MAPPING $function] {
    lassign $step spare_master inputs output
    set spare [take_spare $spare_master $gate_x $gate_y]
    $spare setDoNotTouch 0
    incr used_spares
    foreach {pin source} [concat $inputs $output] {
      lassign [split $source :] kind key
      if {$kind eq "pin"} {
        set net [[$gate findITerm $key] getNet]
      } else {
        if {![dict exists $local $key]} {
          dict set local $key [odb::dbNet_create $block "trial_${name}_$key"]
          incr new_nets
        }
        set net [dict get $local $key]
      }
      set left [move_pin [$spare findITerm $pin] $net]
      if {$left ne "NULL" && $pin ne [lindex $output 0]} {
        lappend freed $left
      }
    }
  }
  # The replaced gate's inputs take tie places that the spares left, and
  # its output is left open.
  foreach iterm [pins_of $gate INPUT] {
    if {[llength $freed] == 0} {
      error "no free tie place for [$gate getName]/[[$iterm getMTerm] getName]"
    }
    move_pin $iterm [lindex $freed 0]
    set freed [lrange $freed 1 end]
  }
  foreach iterm [pins_of $gate OUTPUT] {
    move_pin $iterm NULL
  }
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# A spare register takes every pin of the register that it replaces, its
# place in the chain and its clock leaf, gated or not. The replaced register
# takes the spare's tie places for its data, scan and reset pins. Its clock
# pin goes to the group's tie with the most room: on the spare's leaf, up to
# 300 um away, it broke the clock slew limit (173 ps against 150).
proc loads_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc roomiest_tie {group} {
  set best NULL
  foreach inst [find_instances "${group}_tie_*"] {
    set net [[$inst findITerm L_LO] getNet]
    if {[loads_of $net] < $::MAX_FANOUT && ($best eq "NULL" || [loads_of $net] < [loads_of $best])} {
      set best $net
    }
  }
  if {$best eq "NULL"} {
    error "no tie of $group has room"
  }
  return $best
}

set renamed {}
set index 0
foreach name $TRIAL_REGISTERS {
  set register [$block findInst $name]
  if {$register eq "NULL"} {
    error "register $name is not in the layout"
  }
  lassign [$register getLocation] x y
  set spare [take_spare $SPARE_REGISTER $x $y]
  set group [join [lrange [split [$spare getName] _] 0 1] _]
  incr used_spares
  foreach pin {D SCD SCE RESET_B Q CLK} {
    set net [[$register findITerm $pin] getNet]
    set left [move_pin [$spare findITerm $pin] $net]
    if {$pin eq "Q"} {
      move_pin [$register findITerm $pin] NULL
    } elseif {$pin eq "CLK"} {
      move_pin [$register findITerm $pin] [roomiest_tie $group]
    } else {
      move_pin [$register findITerm $pin] $left
    }
  }
  set spare_name [$spare getName]
  $register rename "trial_released_$index"
  $spare rename $name
  lappend renamed [list $name $spare_name "trial_released_$index"]
  incr index
}

# Ties and tree nets keep their marks.
dict for {net_name net} $marked_nets {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} {Metal2 0.40 Metal3 0.30 Metal4 0.15 Metal5 0.15} {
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
  -output_drc $TRIAL_DIR/reports/trial_drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -verbose 1
set antennas [check_antennas -report_file $TRIAL_DIR/reports/trial_antenna.rpt]

set BUILD_DIR $TRIAL_DIR
save_stage 9_final
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $TRIAL_DIR/9_final.v

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $TRIAL_DIR/reports/trial.rpt w]
puts $report "Metal-only trial of release 1.2's change, written by flow/metal_trial.tcl"
puts $report ""
puts $report [format "%-34s %d" "gates replaced" [expr {[llength $TRIAL_GATES] / 2}]]
puts $report [format "%-34s %d" "registers replaced" [llength $TRIAL_REGISTERS]]
puts $report [format "%-34s %d" "spare cells used" $used_spares]
puts $report [format "%-34s %d" "nets of the change" $new_nets]
puts $report [format "%-34s %d" "nets routed again" [dict size $touched]]
puts $report [format "%-34s %.1f um" "largest spare distance" [tcl::mathfunc::max {*}$distances]]
puts $report [format "%-34s %.1f um" "mean spare distance" \
  [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
puts $report [format "%-34s %d" "antenna violations" $antennas]
puts $report ""
puts $report "Registers: name, spare used, name of the replaced register"
foreach row $renamed {
  puts $report "  [join $row {  }]"
}
close $report
puts [read [open $TRIAL_DIR/reports/trial.rpt]]
