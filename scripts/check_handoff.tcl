# ============================================================================
# check_handoff.tcl : read-back of the hand-off views at one corner
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow corners.tcl]
source [file join $script_dir read_abstract.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set HANDOFF_DIR  [setting_from_env HANDOFF_DIR $REPO_DIR/$BUILD_ROOT/handoff]
set CORNER       [setting_from_env CHECK_CORNER slow]
set STEP         [setting_from_env CHECK_STEP model]
set CHECK_DIR    [setting_from_env CHECK_DIR $REPO_DIR/$BUILD_ROOT/handoff_check]
set FLAT_RESULTS [setting_from_env FLAT_RESULTS $CHECK_DIR/flat_$CORNER.tsv]

# Largest difference in ns between the slack at a port of the model and the
# slack of the same port in flat timing.
set TOLERANCE    0.01

# The views that the layout and sign-off time with, which the chip must read
# as well. CHECK_LIBERTY=kit times the flat netlist with the kit's own views,
# a later revision, instead.
set CHECK_LIBERTY [setting_from_env CHECK_LIBERTY flow]
set KIT_LEF [list \
  $KIT_REF/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $KIT_REF/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
switch $CORNER {
  slow    { set kit_corners {slow_1p08V_125C slow_1p08V_125C} }
  fast    { set kit_corners {fast_1p32V_m40C fast_1p32V_m55C} }
  default { error "unknown corner $CORNER" }
}
switch $CHECK_LIBERTY {
  kit {
    set check_libraries [list $KIT_REF/sg13g2_stdcell/lib/sg13g2_stdcell_[lindex $kit_corners 0].lib]
    foreach master $SRAM_MASTERS {
      lappend check_libraries $KIT_REF/sg13g2_sram/lib/${master}_[lindex $kit_corners 1].lib
    }
  }
  flow {
    set check_libraries [expr {$CORNER eq "slow" ? $LIB_SLOW : $LIB_FAST}]
  }
  default { error "unknown Liberty source $CHECK_LIBERTY" }
}

set failures 0

proc fatal {message} {
  puts "FAIL input: $message"
  exit 1
}

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Text of the non-empty fault lists, given as label and list pairs.
proc faults {args} {
  set parts {}
  foreach {label items} $args {
    if {[llength $items] > 0} {
      lappend parts "$label [join [lsort -unique $items] {, }]"
    }
  }
  if {[llength $parts] == 0} {
    return ""
  }
  return "; [join $parts {; }]"
}

proc need_file {path} {
  if {![file readable $path]} {
    fatal "cannot read $path"
  }
  return $path
}

proc read_text {path} {
  set channel [open [need_file $path] r]
  set text [read $channel]
  close $channel
  return $text
}

# Reads the design's parasitics and one mode's constraints, and stops on
# any net without parasitics and any warning of the constraints.
proc read_flat_timing {spef sdc} {
  read_spef $spef
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $annotation -> none listed partial]} {
    fatal "parasitics of $spef not reported: $annotation"
  }
  # The outputs of spare cells drive no net, so they carry no parasitics.
  set missing {}
  foreach pin_name [split [string trim $listed] \n] {
    set pin_name [string trim $pin_name]
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      lappend missing $pin_name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      lappend missing $pin_name
    }
  }
  if {[llength $missing] + $partial > 0} {
    fatal "parasitics of $spef incomplete: [llength $missing] drivers of nets unannotated\
      ([join [lrange $missing 0 2] {, }]), $partial partially"
  }
  with_output_to_variable messages [list read_sdc $sdc]
  if {[regexp {\[(?:WARNING|ERROR)[^\n]*} $messages message]} {
    fatal "$sdc does not read cleanly: $message"
  }
}

proc ns {value} {
  if {$value eq "INF"} {
    return $value
  }
  return [format %.4f $value]
}

# Worst slack of the paths between a port and registers on one clock, with
# the clock reconvergence credit in it, or INF where no path is timed.
# Paths to or from the other clock are crossings, which the top bounds
# itself. Each path group of the report gives one path.
proc budget_slack {port clock side} {
  set clocks [get_clocks $clock]
  with_output_to_variable text [list report_checks -from $clocks -through [get_ports $port] \
    -to $clocks -path_delay $side -format full -digits 6]
  if {[regexp {No paths} $text]} {
    return {INF 0}
  }
  set worst {}
  foreach path [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
    if {![regexp -line {^\s*([-\d.]+)\s+slack \((?:MET|VIOLATED)\)} $path -> slack]} {
      fatal "unreadable report for $port: $path"
    }
    set credit 0
    regexp -line {^\s*([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $path -> credit
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [expr {abs($credit)}]]
    }
  }
  if {$worst eq {}} {
    fatal "no path read from the report for $port"
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
# The functional constraints of the fastest grade: 140 MHz for thebe_fbc,
# 120 MHz for the derivative.
set FUNC_VIEW    [by_product {fhd func_140 qhd func}]
set LEF_FILE     [need_file $HANDOFF_DIR/$DESIGN.lef]
set LIB_FILE     [need_file $HANDOFF_DIR/${DESIGN}_$CORNER.lib]
set NETLIST_FILE [need_file $HANDOFF_DIR/$DESIGN.v]
set SPEF_FILE    [need_file $HANDOFF_DIR/${DESIGN}_$CORNER.spef]
set SDC_FILE     [need_file $HANDOFF_DIR/${DESIGN}_$FUNC_VIEW.sdc]
set SHIFT_FILE   [need_file $HANDOFF_DIR/${DESIGN}_shift.sdc]
file mkdir $CHECK_DIR

# Budgets: each port delay of the written constraints as
# {command value clock side reference port}.
set budgets {}
set number 0
foreach line [split [read_text $SDC_FILE] "\n"] {
  incr number
  if {![regexp {^set_(input|output)_delay } $line -> kind]} {
    continue
  }
  if {![regexp {^set_\w+ ([-\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$} \
          $line -> value clock side reference port]} {
    fatal "$SDC_FILE, line $number: unparsed port delay '$line'"
  }
  lappend budgets [list $kind $value $clock $side $reference $port]
}
if {[llength $budgets] == 0} {
  fatal "no port delay in $SDC_FILE"
}
set budget_pairs {}
foreach budget $budgets {
  lassign $budget kind value clock side reference port
  if {![dict exists $budget_pairs "$port $clock"]} {
    dict set budget_pairs "$port $clock" $kind
  }
}

# ----------------------------------------------------------------------------
# Flat timing: netlist, parasitics and the written constraints
# ----------------------------------------------------------------------------
# The shift mode is only read and timed, since the models cover the
# functional mode alone.
if {$STEP in {flat shift}} {
  foreach lib $check_libraries {
    read_liberty [need_file $lib]
  }
  read_verilog $NETLIST_FILE
  link_design $DESIGN
  set_thread_count $NUM_THREADS
}
if {$STEP eq "shift"} {
  read_flat_timing $SPEF_FILE $SHIFT_FILE
  puts "shift mode at $CORNER: worst setup [ns [worst_slack -max]], worst hold [ns [worst_slack -min]]"
  exit
}
if {$STEP eq "flat"} {
  read_flat_timing $SPEF_FILE $SDC_FILE

  set out [open $FLAT_RESULTS.part w]
  foreach reference [lsort -unique [lmap budget $budgets {lindex $budget 4}]] {
    if {$reference eq ""} {
      continue
    }
    if {[llength [get_pins -quiet $reference]] != 1} {
      fatal "reference pin $reference is not in the netlist"
    }
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $reference]]
    if {![regexp {\((\w+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
      fatal "no rising arrival at $reference: $text"
    }
    puts $out [join [list reference $reference $clock $early $late] "\t"]
  }
  dict for {pair kind} $budget_pairs {
    lassign $pair port clock
    puts $out [join [concat [list budget $port $clock] \
      [budget_slack $port $clock max] [budget_slack $port $clock min]] "\t"]
  }
  puts $out "end"
  close $out
  file rename -force $FLAT_RESULTS.part $FLAT_RESULTS
  puts "functional mode at $CORNER: [dict size $budget_pairs] port budgets, worst setup\
        [ns [worst_slack -max]], worst hold [ns [worst_slack -min]]"
  exit
}
if {$STEP ne "model"} {
  fatal "unknown step $STEP"
}

# ----------------------------------------------------------------------------
# Views as text
# ----------------------------------------------------------------------------
if {[catch {read_abstract $LEF_FILE} abstract]} {
  fatal $abstract
}

# Liberty: library and cell names, pins with direction and bus, supply
# pins, and the timing groups of each pin as {related_pin timing_type}.
set library_name ""
set cell_name ""
array set lib_direction {}
array set lib_bus {}
array set lib_arcs {}
set lib_supplies {}
set stack {}
set continued 0
set number 0
foreach line [split [read_text $LIB_FILE] "\n"] {
  incr number
  set line [string trim $line]
  if {$continued} {
    set continued [expr {[string index $line end] eq "\\"}]
    continue
  }
  if {$line eq "" || [regexp {^/\*.*\*/$} $line]} {
    continue
  }
  if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
    lappend stack [list $group $name]
    switch $group {
      library { set library_name $name }
      cell    { set cell_name $name }
      pin     {
        set lib_direction($name) ""
        set lib_arcs($name) {}
        set outer [lindex $stack end-1]
        if {[lindex $outer 0] eq "bus"} {
          set lib_bus($name) [lindex $outer 1]
        }
      }
      pg_pin  { lappend lib_supplies $name }
      timing  { set timing [dict create related_pin "" timing_type combinational] }
    }
  } elseif {$line eq "\}"} {
    if {[llength $stack] == 0} {
      fatal "$LIB_FILE, line $number: unbalanced brace"
    }
    lassign [lindex $stack end] group name
    if {$group eq "timing"} {
      set pin [lindex $stack end-1 1]
      lappend lib_arcs($pin) [list [dict get $timing related_pin] [dict get $timing timing_type]]
    }
    set stack [lrange $stack 0 end-1]
  } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
    lassign [lindex $stack end] group name
    if {$group eq "pin" && $key eq "direction"} {
      set lib_direction($name) $value
    } elseif {$group eq "timing" && $key in {related_pin timing_type}} {
      dict set timing $key $value
    }
  } elseif {[regexp {^\w+\s*\(.*\)\s*;$} $line]} {
    continue
  } elseif {[regexp {^\w+\s*\(.*\\$} $line]} {
    set continued 1
  } else {
    fatal "$LIB_FILE, line $number: unparsed line '$line'"
  }
}
if {[llength $stack] != 0} {
  fatal "$LIB_FILE: [llength $stack] groups are not closed"
}

# Netlist ports, from the module header of the design.
array set net_direction {}
array set net_width {}
set channel [open $NETLIST_FILE r]
set state search
while {[gets $channel line] >= 0} {
  switch $state {
    search {
      if {[string match "module $DESIGN (*" $line]} {
        set state [expr {[string match "*);" $line] ? "ports" : "header"}]
      }
    }
    header {
      if {[string match "*);" $line]} {
        set state ports
      }
    }
    ports {
      if {[string trim $line] eq ""} {
        set state done
        break
      }
      if {![regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);$} $line -> direction msb lsb name]} {
        fatal "$NETLIST_FILE: unparsed port declaration '$line'"
      }
      set net_direction($name) $direction
      set net_width($name) [expr {$msb eq "" ? 0 : abs($msb - $lsb) + 1}]
    }
  }
}
close $channel
if {$state ne "done" || [array size net_direction] == 0} {
  fatal "no port declarations of module $DESIGN in $NETLIST_FILE"
}

# ----------------------------------------------------------------------------
# Pins of the abstract, the model and the netlist
# ----------------------------------------------------------------------------
set lef_pins [dict get $abstract pins]
set signal_bits 0
set supply_pins {}
array set lef_width {}
array set lef_direction {}
foreach pin [dict keys $lef_pins] {
  set use [dict get $lef_pins $pin use]
  if {$use in {POWER GROUND}} {
    lappend supply_pins $pin
    continue
  }
  incr signal_bits
  lassign [pin_bit $pin] base bit
  set direction [string tolower [dict get $lef_pins $pin direction]]
  if {[info exists lef_direction($base)] && $lef_direction($base) ne $direction} {
    set lef_direction($base) mixed
  } else {
    set lef_direction($base) $direction
  }
  if {$bit eq ""} {
    set lef_width($base) 0
  } else {
    incr lef_width($base)
  }
}

array set lib_width {}
array set lib_base_direction {}
foreach pin [array names lib_direction] {
  lassign [pin_bit $pin] base bit
  if {[info exists lib_bus($pin)] != ($bit ne "")} {
    result pins 0 "model pin $pin and its bus group disagree"
  }
  set lib_base_direction($base) $lib_direction($pin)
  if {$bit eq ""} {
    set lib_width($base) 0
  } else {
    incr lib_width($base)
  }
}

set missing {}
set wrong {}
foreach pin [dict keys $lef_pins] {
  if {$pin in $supply_pins} {
    continue
  }
  if {![info exists lib_direction($pin)]} {
    lappend missing $pin
  } elseif {$lib_direction($pin) ne [string tolower [dict get $lef_pins $pin direction]]} {
    lappend wrong "$pin ($lib_direction($pin) in the model)"
  }
}
set extra {}
foreach pin [array names lib_direction] {
  if {![dict exists $lef_pins $pin]} {
    lappend extra $pin
  }
}
set widths {}
foreach base [array names lef_width] {
  if {![info exists lib_width($base)] || $lib_width($base) != $lef_width($base)} {
    lappend widths $base
  }
}
result pins [expr {[llength $missing] + [llength $wrong] + [llength $extra] + [llength $widths] == 0}] \
  "$signal_bits signal pins in [array size lef_width] groups in the abstract,\
   [array size lib_direction] in the model[faults {not in the model:} $missing {direction:} $wrong \
   {not in the abstract:} $extra {width:} $widths]"

set supply_faults {}
foreach pin $supply_pins {
  if {$pin ni $lib_supplies} {
    lappend supply_faults "$pin not a supply pin of the model"
  }
  foreach shape [dict get $lef_pins $pin shapes] {
    if {[lindex $shape 0] ne "TopMetal1"} {
      lappend supply_faults "$pin on [lindex $shape 0]"
    }
  }
}
result supplies [expr {[llength $supply_pins] == 2 && [llength $supply_faults] == 0}] \
  "[join [lsort $supply_pins] { and }] on TopMetal1 and in the model[faults {faults:} $supply_faults]"

set netlist_faults {}
foreach base [array names net_direction] {
  if {![info exists lef_width($base)]} {
    lappend netlist_faults "$base not in the abstract"
  } elseif {$lef_width($base) != $net_width($base) || $lef_direction($base) ne $net_direction($base)} {
    lappend netlist_faults "$base differs"
  }
}
foreach base [array names lef_width] {
  if {![info exists net_direction($base)]} {
    lappend netlist_faults "$base not in the netlist"
  }
}
result netlist [expr {[llength $netlist_faults] == 0}] \
  "[array size net_direction] port groups of the netlist as in the abstract[faults {faults:} $netlist_faults]"

# ----------------------------------------------------------------------------
# Sides, layers and obstructions of the abstract
# ----------------------------------------------------------------------------
lassign [dict get $abstract size] width height
set half_x [expr {$width / 2.0}]
set half_y [expr {$height / 2.0}]

proc expected_side {pin} {
  foreach {patterns side layer} [list \
      $::PINS_WEST       west       $::PIN_LAYER_HOR \
      $::PINS_EAST_SOUTH east       $::PIN_LAYER_HOR \
      $::PINS_SOUTH_WEST south-west $::PIN_LAYER_VER \
      $::PINS_SOUTH_EAST south-east $::PIN_LAYER_VER] {
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        return [list $side $layer]
      }
    }
  }
  return {}
}

proc side_of {box} {
  global width height half_x half_y
  lassign $box x1 y1 x2 y2
  if {$x1 == 0} {
    return west
  }
  if {$x2 == $width && $y2 <= $half_y} {
    return east
  }
  if {$y1 == 0} {
    return [expr {$x2 <= $half_x ? "south-west" : "south-east"}]
  }
  return inside
}

set misplaced {}
foreach pin [dict keys $lef_pins] {
  if {$pin in $supply_pins} {
    continue
  }
  lassign [expected_side [lindex [pin_bit $pin] 0]] side layer
  set shapes [dict get $lef_pins $pin shapes]
  if {$side eq "" || [llength $shapes] != 1} {
    lappend misplaced $pin
    continue
  }
  set shape [lindex $shapes 0]
  if {[lindex $shape 0] ne $layer || [side_of [lrange $shape 1 4]] ne $side} {
    lappend misplaced $pin
  }
}
result sides [expr {[llength $misplaced] == 0}] \
  "$signal_bits signal pins on their edge and layer[faults {off them:} $misplaced]"

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc area {boxes} {
  set sum 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set sum [expr {$sum + ($x2 - $x1) * ($y2 - $y1)}]
  }
  return $sum
}

set l_area [expr {$width * $height - $half_x * $half_y}]
set obstructions [dict get $abstract obstructions]
set obstruction_faults {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $obstructions $layer]} {
    lappend obstruction_faults "$layer missing"
    continue
  }
  set boxes [dict get $obstructions $layer]
  set pin_area 0.0
  foreach pin [dict keys $lef_pins] {
    foreach shape [dict get $lef_pins $pin shapes] {
      if {[lindex $shape 0] ne $layer} {
        continue
      }
      set pin_area [expr {$pin_area + [area [list [lrange $shape 1 4]]]}]
      foreach box $boxes {
        if {[overlaps $box [lrange $shape 1 4]]} {
          lappend obstruction_faults "$layer over $pin"
          break
        }
      }
    }
  }
  if {[area $boxes] + $pin_area < 0.9 * $l_area} {
    lappend obstruction_faults "$layer covers [format %.1f [expr {100 * [area $boxes] / $l_area}]]% of the L"
  }
}
foreach layer [dict keys $obstructions] {
  if {$layer eq "TopMetal2"} {
    lappend obstruction_faults "TopMetal2 obstructed"
  }
  foreach box [dict get $obstructions $layer] {
    if {[overlaps $box [list $half_x $half_y $width $height]]} {
      lappend obstruction_faults "$layer in the north-east quarter"
      break
    }
  }
}
foreach pin [dict keys $lef_pins] {
  foreach shape [dict get $lef_pins $pin shapes] {
    if {[overlaps [lrange $shape 1 4] [list $half_x $half_y $width $height]]} {
      lappend obstruction_faults "$pin in the north-east quarter"
    }
  }
}
if {![dict exists $obstructions OVERLAP] || abs([area [dict get $obstructions OVERLAP]] - $l_area) > 1.0} {
  lappend obstruction_faults "no OVERLAP shape of the L"
}
result obstructions [expr {[llength $obstruction_faults] == 0}] \
  "Metal1 to TopMetal1 and OVERLAP over the L, nothing in the north-east quarter[faults {faults:} $obstruction_faults]"

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------
# Read the flat results first, since a budget port that reaches no register
# in flat timing (an unread input) can have no arc.
set flat [read_text $FLAT_RESULTS]
if {[lindex [split [string trim $flat] "\n"] end] ne "end"} {
  fatal "$FLAT_RESULTS is incomplete"
}
array set reference_arrival {}
array set flat_slack {}
foreach line [split [string trim $flat] "\n"] {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    reference { set reference_arrival([lindex $fields 1]) [lrange $fields 3 4] }
    budget    { set flat_slack([lindex $fields 1]\ [lindex $fields 2]) [lrange $fields 3 6] }
    end       { }
    default   { fatal "$FLAT_RESULTS: unparsed line '$line'" }
  }
}

array set counts {setup_rising 0 hold_rising 0 rising_edge 0 other 0}
foreach pin [array names lib_arcs] {
  foreach arc $lib_arcs($pin) {
    set type [lindex $arc 1]
    if {[info exists counts($type)]} {
      incr counts($type)
    } else {
      incr counts(other)
    }
  }
}

set unread {}
set arc_faults {}
set timed_inputs {}
set timed_outputs {}
dict for {pair kind} $budget_pairs {
  lassign $pair port clock
  if {![info exists flat_slack($pair)]} {
    fatal "$FLAT_RESULTS has no result for $pair"
  }
  if {[lindex $flat_slack($pair) 0] eq "INF" && [lindex $flat_slack($pair) 2] eq "INF"} {
    lappend unread $port
    continue
  }
  if {![info exists lib_arcs($port)]} {
    lappend arc_faults "$port not in the model"
    continue
  }
  set types {}
  foreach arc $lib_arcs($port) {
    if {[lindex $arc 0] eq $clock} {
      lappend types [lindex $arc 1]
    }
  }
  if {$kind eq "input"} {
    set wanted {setup_rising hold_rising}
    lappend timed_inputs $port
  } else {
    set wanted {rising_edge}
    lappend timed_outputs $port
  }
  foreach type $wanted {
    if {$type ni $types} {
      lappend arc_faults "$port $type $clock"
    }
  }
}
set unread [lsort -unique $unread]
result arcs [expr {[llength $arc_faults] == 0 && [llength $timed_inputs] > 0 && [llength $timed_outputs] > 0}] \
  "$counts(setup_rising) setup, $counts(hold_rising) hold, $counts(rising_edge) clock-to-output\
   and $counts(other) other arcs; setup and hold on [llength [lsort -unique $timed_inputs]] inputs\
   and clock-to-output on [llength [lsort -unique $timed_outputs]] outputs with a budget,\
   none on [llength $unread] unread inputs[faults {missing:} $arc_faults]"

# ----------------------------------------------------------------------------
# One-instance top
# ----------------------------------------------------------------------------
set top_file $CHECK_DIR/${DESIGN}_top_$CORNER.v
set ports {}
set declarations {}
set connections {}
foreach base [lsort [array names net_direction]] {
  set range [expr {$net_width($base) ? "\[[expr {$net_width($base) - 1}]:0\] " : ""}]
  lappend ports $base
  lappend declarations "  $net_direction($base) $range$base;"
  lappend connections "    .$base\($base\)"
}
set out [open $top_file w]
puts $out "module ${DESIGN}_top ([join $ports {, }]);"
puts $out [join $declarations "\n"]
puts $out "  $DESIGN u_$DESIGN (\n[join $connections ",\n"]\n  );"
puts $out "endmodule"
close $out

foreach lef $KIT_LEF {
  read_lef [need_file $lef]
}
read_lef $LEF_FILE
foreach lib $check_libraries {
  read_liberty [need_file $lib]
}
read_liberty $LIB_FILE
read_verilog $top_file
link_design ${DESIGN}_top

set instance [get_cells u_$DESIGN]
set model_cell [get_lib_cells -quiet $library_name/$cell_name]
result link [expr {[llength $model_cell] == 1 && [get_property $instance ref_name] eq $DESIGN
                   && [llength [get_pins u_$DESIGN/*]] == $signal_bits}] \
  "u_$DESIGN is $library_name/$cell_name with [llength [get_pins u_$DESIGN/*]] pins"

# ----------------------------------------------------------------------------
# Port timing of the model against flat timing
# ----------------------------------------------------------------------------
# At the top the clock reaches the model's pin with no latency, so each
# delay that counts from a reference pin inside the block is moved by that
# pin's flat arrival: inputs by the late arrival for -max and the early one
# for -min, outputs the other way round, as the timer takes them. Exceptions
# that name pins or cells inside the block cannot be set at the top and are
# left out. They bound only crossings and the resets, which the comparison
# below does not take in.
set statements {}
set statement ""
foreach line [split [read_text $SDC_FILE] "\n"] {
  if {[string index $line end] eq "\\"} {
    append statement [string range $line 0 end-1]
    continue
  }
  lappend statements "$statement$line"
  set statement ""
}

set model_sdc $CHECK_DIR/${DESIGN}_top_$CORNER.sdc
set out [open $model_sdc w]
set left_out 0
foreach line $statements {
  if {[string match "current_design *" $line]} {
    continue
  }
  if {[regexp {^set_(input|output)_delay ([-\d.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
        $line -> kind value options reference rest]} {
    if {![info exists reference_arrival($reference)]} {
      fatal "no flat arrival at $reference"
    }
    lassign $reference_arrival($reference) early late
    set max [string match "*-max*" $options]
    if {$kind eq "input"} {
      set value [expr {$value + ($max ? $late : $early)}]
    } else {
      set value [expr {$value - ($max ? $early : $late)}]
    }
    set line "set_${kind}_delay [format %.6f $value] $options $rest"
  } elseif {[regexp {get_pins|get_cells} $line]} {
    incr left_out
    continue
  }
  puts $out $line
}
close $out
with_output_to_variable messages [list read_sdc $model_sdc]
if {[regexp {\[(?:WARNING|ERROR)[^\n]*} $messages message]} {
  fatal "$model_sdc does not read cleanly: $message"
}

# The flat slack of a port delay that counts from a reference pin holds the
# credit for the clock path that the reference shares with the register at
# the port. The model's port has no such path, so the credit is taken off
# the flat slack before the two are compared.
set report [open $CHECK_DIR/readback_$CORNER.rpt w]
puts $report "# Port slacks in ns at the $CORNER corner: flat timing less its reconvergence credit, and the model"
puts $report [format "%-16s %-5s %10s %10s %8s %10s %10s %8s" port clock \
  setup_flat setup_model diff hold_flat hold_model diff]
set compared 0
set worst 0.0
set worst_port ""
set timing_faults {}
dict for {pair kind} $budget_pairs {
  lassign $pair port clock
  if {$port in $unread} {
    continue
  }
  set row $pair
  foreach side {max min} {flat_value credit} $flat_slack($pair) {
    set model_value [lindex [budget_slack $port $clock $side] 0]
    if {$flat_value eq "INF" || $model_value eq "INF"} {
      if {$flat_value ne $model_value} {
        lappend timing_faults "$port $side timed on one side only"
      }
      lappend row $flat_value $model_value -
      continue
    }
    set flat_value [expr {$flat_value - $credit}]
    set difference [expr {$model_value - $flat_value}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_port "$port $clock $side"
    }
    if {abs($difference) > $TOLERANCE} {
      lappend timing_faults "$port $side [ns $difference]"
    }
    lappend row [ns $flat_value] [ns $model_value] [ns $difference]
    incr compared
  }
  puts $report [format "%-16s %-5s %10s %10s %8s %10s %10s %8s" {*}$row]
}
close $report
result timing [expr {[llength $timing_faults] == 0 && $compared > 0}] \
  "$compared port slacks within $TOLERANCE ns of flat timing, worst [ns $worst] at $worst_port\
   ($left_out statements on inner pins left out)[faults {beyond:} [lrange $timing_faults 0 9]]"

if {$failures > 0} {
  puts "check_handoff: $failures checks failed at the $CORNER corner"
  exit 1
}
puts "check_handoff: the views read back at the $CORNER corner"
