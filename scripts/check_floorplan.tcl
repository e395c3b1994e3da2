#!/usr/bin/env tclsh
# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed DEF
# ============================================================================
#
# Usage: tclsh scripts/check_floorplan.tcl DEF ?-unstitched?
# Exits 1 on the first file or syntax problem and after all checks if any
# failed. Use -unstitched for a DEF written before the chains exist. The
# settings are those of PRODUCT in the environment (fhd by default).

set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow settings.tcl]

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

if {[llength $argv] < 1 || [llength $argv] > 2} {
  fatal "usage: check_floorplan.tcl DEF ?-unstitched?"
}
set def_file  [lindex $argv 0]
set stitched  1
if {[llength $argv] == 2} {
  if {[lindex $argv 1] ne "-unstitched"} {
    fatal "unknown option [lindex $argv 1]"
  }
  set stitched 0
}

proc read_text {path} {
  if {![file readable $path]} {
    fatal "cannot read $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# LEF views
# ----------------------------------------------------------------------------
# Kept per macro: class, size and the direction of each signal pin. Kept per
# routing layer: its default width.
set layer_order {}
array set layer_width {}
array set macro_class {}
array set macro_size {}
array set pin_direction {}

proc read_lef_file {path} {
  global layer_order layer_width macro_class macro_size pin_direction
  set layer ""
  set macro ""
  set pin ""
  set properties 0
  set line_number 0
  foreach line [split [read_text $path] "\n"] {
    incr line_number
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
      continue
    }
    set key [lindex $words 0]
    if {$key eq "PROPERTYDEFINITIONS"} {
      set properties 1
    }
    if {$properties} {
      if {$words eq "END PROPERTYDEFINITIONS"} {
        set properties 0
      }
      continue
    }
    if {$macro eq ""} {
      switch -- $key {
        LAYER {
          if {[llength $words] < 2} {
            fatal "$path:$line_number: LAYER without a name"
          }
          set layer [lindex $words 1]
        }
        TYPE {
          if {$layer ne "" && [lindex $words 1] eq "ROUTING"} {
            lappend layer_order $layer
          }
        }
        WIDTH {
          if {$layer ne "" && ![info exists layer_width($layer)]} {
            set layer_width($layer) [lindex $words 1]
          }
        }
        END {
          if {[lindex $words 1] eq $layer} {
            set layer ""
          }
        }
        MACRO {
          set macro [lindex $words 1]
          set macro_class($macro) ""
        }
      }
      continue
    }
    switch -- $key {
      CLASS {
        if {$pin eq ""} {
          set macro_class($macro) [string trimright [join [lrange $words 1 end]] " ;"]
        }
      }
      SIZE {
        if {[llength $words] < 4 || [lindex $words 2] ne "BY"} {
          fatal "$path:$line_number: cannot read SIZE"
        }
        set macro_size($macro) [list [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set pin [lindex $words 1]
      }
      DIRECTION {
        if {$pin ne ""} {
          set pin_direction($macro,$pin) [lindex $words 1]
        }
      }
      USE {
        if {$pin ne "" && [lindex $words 1] in {POWER GROUND}} {
          unset -nocomplain pin_direction($macro,$pin)
        }
      }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          set pin ""
        } elseif {[lindex $words 1] eq $macro} {
          if {![info exists macro_size($macro)]} {
            fatal "$path: macro $macro has no SIZE"
          }
          set macro ""
        }
      }
    }
  }
}

foreach lef $LEF_FILES {
  read_lef_file $lef
}
foreach needed [concat $SRAM_MASTERS [dict values $SCAN_CELL_MAP]] {
  if {![info exists macro_size($needed)]} {
    fatal "LEF views lack $needed"
  }
}

# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
# Statements are gathered up to their closing semicolon. Sections that the
# checks do not need are skipped by name, and any other section fails.
set def_text [read_text $def_file]

set units 0
set design ""
set die {}
array set component_master {}
array set component_place {}
set pins {}
set nets {}
set special_nets {}
set blockages {}
set rows {}
set fills {}

set known_sections {
  COMPONENTS PINS NETS SPECIALNETS BLOCKAGES FILLS VIAS NONDEFAULTRULES
  GROUPS REGIONS PROPERTYDEFINITIONS COMPONENTMASKSHIFT PINPROPERTIES
  SCANCHAINS STYLES SLOTS
}

set section ""
set statement ""
set line_number 0
foreach line [split $def_text "\n"] {
  incr line_number
  set trimmed [string trim $line]
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    continue
  }
  if {$section eq ""} {
    set words [regexp -all -inline {\S+} $trimmed]
    set key [lindex $words 0]
    if {$key in $known_sections} {
      set section $key
      continue
    }
    switch -- $key {
      VERSION - DIVIDERCHAR - BUSBITCHARS - TECHNOLOGY - TRACKS -
      GCELLGRID - HISTORY {
      }
      DESIGN {
        set design [lindex $words 1]
      }
      UNITS {
        set units [lindex $words 3]
      }
      DIEAREA {
        set die [regexp -all -inline {\-?\d+} $trimmed]
      }
      ROW {
        lappend rows [lrange $words 1 end]
      }
      END {
        if {[lindex $words 1] ne "DESIGN"} {
          fatal "$def_file:$line_number: unexpected END"
        }
      }
      default {
        fatal "$def_file:$line_number: cannot read '$trimmed'"
      }
    }
    continue
  }
  if {[string match "END $section*" $trimmed]} {
    if {$statement ne ""} {
      fatal "$def_file:$line_number: unterminated statement in $section"
    }
    set section ""
    continue
  }
  append statement " " $trimmed
  if {[string index $trimmed end] ne ";"} {
    continue
  }
  set body [string trim $statement]
  set statement ""
  if {[string index $body 0] ne "-"} {
    fatal "$def_file:$line_number: cannot read statement in $section"
  }
  switch -- $section {
    COMPONENTS {
      set words [regexp -all -inline {\S+} $body]
      set name [lindex $words 1]
      set component_master($name) [lindex $words 2]
      if {[regexp {\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $body -> \
             status x y orient]} {
        set component_place($name) [list $x $y $orient]
      }
    }
    PINS     { lappend pins $body }
    NETS     { lappend nets $body }
    SPECIALNETS { lappend special_nets $body }
    BLOCKAGES   { lappend blockages $body }
    FILLS       { lappend fills $body }
  }
}
if {$section ne ""} {
  fatal "$def_file: section $section has no END"
}
if {$units == 0 || [llength $die] < 4} {
  fatal "$def_file: UNITS or DIEAREA missing"
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
set die_xs [list]
set die_ys [list]
foreach {x y} $die {
  lappend die_xs $x
  lappend die_ys $y
}
set die_x0 [tcl::mathfunc::min {*}$die_xs]
set die_y0 [tcl::mathfunc::min {*}$die_ys]
set die_x1 [tcl::mathfunc::max {*}$die_xs]
set die_y1 [tcl::mathfunc::max {*}$die_ys]
set ne_x [expr {($die_x0 + $die_x1) / 2}]
set ne_y [expr {($die_y0 + $die_y1) / 2}]

proc um {value} {
  return [expr {double($value) / $::units}]
}

# True when the box reaches into the open north-east quarter.
proc in_keep_out {x0 y0 x1 y1} {
  global ne_x ne_y
  return [expr {max($x0, $x1) > $ne_x && max($y0, $y1) > $ne_y}]
}

proc component_box {name} {
  global component_master component_place macro_size units
  lassign $component_place($name) x y orient
  lassign $macro_size($component_master($name)) width height
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  return [list $x $y [expr {$x + round($width * $units)}] [expr {$y + round($height * $units)}]]
}

result design [expr {$design eq $DESIGN}] "DEF of $design, settings of $DESIGN (PRODUCT=$PRODUCT)"

set width_um  [um [expr {$die_x1 - $die_x0}]]
set height_um [um [expr {$die_y1 - $die_y0}]]
result outline [expr {abs($width_um - $DIE_WIDTH) < 0.01 && abs($height_um - $DIE_HEIGHT) < 0.01}] \
  [format "box %.2f x %.2f um, settings %s x %s um" $width_um $height_um $DIE_WIDTH $DIE_HEIGHT]

# ----------------------------------------------------------------------------
# Components: placement, keep-out and utilization
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set unplaced   {}
set intruders  {}
set macros     {}
foreach name [array names component_master] {
  set master $component_master($name)
  if {![info exists macro_size($master)]} {
    fatal "component $name has master $master, which no LEF defines"
  }
  if {![info exists component_place($name)]} {
    lappend unplaced $name
    continue
  }
  if {[in_keep_out {*}[component_box $name]]} {
    lappend intruders $name
  }
  lassign $macro_size($master) width height
  set class $macro_class($master)
  if {[string match "BLOCK*" $class]} {
    set macro_area [expr {$macro_area + $width * $height}]
    lappend macros $name
  } elseif {![string match "*SPACER*" $class]} {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
result placed [expr {[llength $unplaced] == 0}] \
  "[llength $unplaced] of [array size component_master] components unplaced [lrange $unplaced 0 2]"
result keep-out-cells [expr {[llength $intruders] == 0}] \
  "[llength $intruders] components in the north-east quarter [lrange $intruders 0 2]"

set l_area [expr {0.75 * $width_um * $height_um}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]
result utilization [expr {$utilization >= $UTIL_MIN && $utilization <= $UTIL_MAX}] \
  [format "%.1f%% of the L (cells %.0f um2, SRAMs %.0f um2, L %.0f um2), window %.0f%% to %.0f%%, target %.0f%% at RTL freeze" \
     [expr {100 * $utilization}] $cell_area $macro_area $l_area \
     [expr {100 * $UTIL_MIN}] [expr {100 * $UTIL_MAX}] [expr {100 * $UTIL_TARGET}]]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
result sram-area [expr {[llength $macros] == 6 && abs($macro_area - $MACRO_AREA) < 1.0}] \
  [format "%d SRAMs, %.1f um2 (expected 6, %.1f um2)" [llength $macros] $macro_area $MACRO_AREA]

proc find_sram {wrapper} {
  global component_master
  set found {}
  foreach name [array names component_master] {
    if {[string match "*${wrapper}?g_macro?u_macro" $name]} {
      lappend found $name
    }
  }
  return $found
}

# Each wrapper's macro must be of its master, lie in its part of the box
# and face the way the plan gives: row SRAMs north-west, or anywhere in the
# west half where the stack runs on into the south-west quarter, and
# packed-line SRAMs south-east.
set row_region [dict get [list \
  north-west [list $die_x0 $ne_y $ne_x $die_y1] \
  west       [list $die_x0 $die_y0 $ne_x $die_y1]] $ROW_SRAM_REGION]
set quarter_se [list $ne_x $die_y0 $die_x1 $ne_y]
set def_orients {R0 N MX FS}
array set sram_box {}
foreach group [list $ROW_SRAMS $LINE_SRAMS] orients [list $ROW_SRAM_ORIENTS $LINE_SRAM_ORIENTS] \
        master [list $ROW_SRAM_MASTER $LINE_SRAM_MASTER] quarter [list $row_region $quarter_se] \
        quarter_name [list "$ROW_SRAM_REGION part" south-east] {
  foreach wrapper $group planned $orients {
    set found [find_sram $wrapper]
    if {[llength $found] != 1 || ![info exists component_place([lindex $found 0])]} {
      result sram-$wrapper 0 "expected one placed SRAM, found [llength $found]"
      continue
    }
    set name [lindex $found 0]
    set orient [lindex $component_place($name) 2]
    set box [component_box $name]
    set sram_box($wrapper) [concat $box $orient]
    lassign $box x0 y0 x1 y1
    lassign $quarter qx0 qy0 qx1 qy1
    set inside [expr {$x0 >= $qx0 && $y0 >= $qy0 && $x1 <= $qx1 && $y1 <= $qy1}]
    set turned [expr {$orient eq [dict get $def_orients $planned]}]
    set kind [expr {$component_master($name) eq $master}]
    result sram-$wrapper [expr {$inside && $turned && $kind}] \
      [format "%s %s at (%.2f, %.2f) %s, %s (planned %s %s, %s)" $name $component_master($name) \
         [um $x0] [um $y0] [expr {$orient eq "N" ? "R0" : $orient eq "FS" ? "MX" : $orient}] \
         [expr {$inside ? "inside" : "outside"}] $master $planned $quarter_name]
  }
}

# The pixel column west of the row SRAMs is the corridor of the captured rows.
set row_west {}
foreach wrapper $ROW_SRAMS {
  if {[info exists sram_box($wrapper)]} {
    lappend row_west [lindex $sram_box($wrapper) 0]
  }
}
if {[llength $row_west] > 0} {
  set column [expr {[um [expr {[tcl::mathfunc::min {*}$row_west] - $die_x0}]] - $CORE_MARGIN}]
  result pixel-column [expr {$column >= $MIN_PIXEL_COLUMN}] \
    [format "%.2f um of rows west of the row SRAMs (at least %.1f)" $column $MIN_PIXEL_COLUMN]
} else {
  result pixel-column 0 "no row SRAM is placed"
}

# Each SRAM's pin edge faces open rows at least MIN_CHANNEL deep: the channel
# to the next macro, or the rest of the core. R0 has its pins down, MX up.
foreach wrapper [concat $ROW_SRAMS $LINE_SRAMS] {
  if {![info exists sram_box($wrapper)]} {
    continue
  }
  lassign $sram_box($wrapper) x0 y0 x1 y1 orient
  set down [expr {$orient eq "N"}]
  set limit [expr {$down ? $die_y0 : ($x1 > $ne_x ? $ne_y : $die_y1)}]
  foreach other [concat $ROW_SRAMS $LINE_SRAMS] {
    if {$other eq $wrapper || ![info exists sram_box($other)]} {
      continue
    }
    lassign $sram_box($other) ox0 oy0 ox1 oy1
    if {$ox0 >= $x1 || $x0 >= $ox1} {
      continue
    }
    if {$down && $oy1 <= $y0} {
      set limit [expr {max($limit, $oy1)}]
    } elseif {!$down && $oy0 >= $y1} {
      set limit [expr {min($limit, $oy0)}]
    }
  }
  set space [um [expr {$down ? $y0 - $limit : $limit - $y1}]]
  result pins-$wrapper [expr {$space >= $MIN_CHANNEL}] \
    [format "%s pins %s, %.2f um of rows before them (at least %.1f)" $wrapper \
       [expr {$down ? "down" : "up"}] $space $MIN_CHANNEL]
}

# ----------------------------------------------------------------------------
# Blockages and rows
# ----------------------------------------------------------------------------
proc covers_keep_out {rect} {
  global ne_x ne_y die_x1 die_y1
  lassign $rect x0 y0 x1 y1
  return [expr {min($x0, $x1) <= $ne_x && min($y0, $y1) <= $ne_y &&
                max($x0, $x1) >= $die_x1 && max($y0, $y1) >= $die_y1}]
}

set placement_blocked 0
set blocked_layers {}
foreach body $blockages {
  set rect [regexp -all -inline {\-?\d+} [lindex [regexp -inline {RECT.*} $body] 0]]
  if {[llength $rect] < 4 || ![covers_keep_out [lrange $rect 0 3]]} {
    continue
  }
  if {[regexp {^-\s+PLACEMENT} $body]} {
    set placement_blocked 1
  } elseif {[regexp {^-\s+LAYER\s+(\S+)} $body -> layer]} {
    lappend blocked_layers $layer
  }
}
set missing_layers {}
foreach layer $BLOCKED_LAYERS {
  if {$layer ni $blocked_layers} {
    lappend missing_layers $layer
  }
}
result keep-out-blockages [expr {$placement_blocked && [llength $missing_layers] == 0}] \
  [format "placement blockage %s, routing blockages on %d of %d layers %s" \
     [expr {$placement_blocked ? "present" : "missing"}] \
     [expr {[llength $BLOCKED_LAYERS] - [llength $missing_layers]}] [llength $BLOCKED_LAYERS] \
     [expr {[llength $missing_layers] ? "(missing $missing_layers)" : ""}]]

set row_intruders 0
foreach row $rows {
  # ROW name site x y orient DO nx BY ny STEP sx sy
  lassign $row name site x y orient do count by rows_y step step_x step_y
  if {$do ne "DO" || ![string is integer -strict $count]} {
    fatal "cannot read ROW $row"
  }
  set x1 [expr {$x + $count * $step_x}]
  if {[in_keep_out $x [expr {$y + 1}] $x1 [expr {$y + 1}]]} {
    incr row_intruders
  }
}
result keep-out-rows [expr {$row_intruders == 0}] "$row_intruders rows reach into the north-east quarter"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_rules {name} {
  global PINS_WEST PINS_EAST_SOUTH PINS_SOUTH_WEST PINS_SOUTH_EAST
  foreach {patterns side} [list $PINS_WEST west $PINS_EAST_SOUTH east-south \
                             $PINS_SOUTH_WEST south $PINS_SOUTH_EAST south] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}

# Pixel pins stand beside the row SRAM stack.
set stack_y0 $die_y0
set stack_y1 $die_y1
set row_boxes [lmap wrapper $ROW_SRAMS {
  if {![info exists sram_box($wrapper)]} continue
  set sram_box($wrapper)
}]
if {[llength $row_boxes] > 0} {
  set stack_y0 [tcl::mathfunc::min {*}[lmap box $row_boxes {lindex $box 1}]]
  set stack_y1 [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 3}]]
}

set wrong_pins {}
set pin_count 0
foreach body $pins {
  set words [regexp -all -inline {\S+} $body]
  set name [lindex $words 1]
  set supply [regexp {\+\s+USE\s+(POWER|GROUND)} $body]
  set layers [lmap {- layer} [regexp -all -inline {\+\s+LAYER\s+(\S+)} $body] {set layer}]
  set placements [regexp -all -inline {\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $body]
  if {[llength $placements] == 0} {
    lappend wrong_pins "$name unplaced"
    continue
  }
  incr pin_count
  if {"TopMetal2" in $layers} {
    lappend wrong_pins "$name on TopMetal2"
  }
  foreach {- x y} $placements {
    if {[in_keep_out $x $y $x $y]} {
      lappend wrong_pins "$name in the north-east quarter"
    }
  }
  if {$supply} {
    if {[lsort -unique $layers] ne "TopMetal1"} {
      lappend wrong_pins "$name supply pin on {$layers}"
    }
    continue
  }
  lassign [lrange $placements 1 2] x y
  set distances [list [expr {$x - $die_x0}] west [expr {$die_x1 - $x}] east \
                      [expr {$y - $die_y0}] south [expr {$die_y1 - $y}] north]
  set nearest [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  set wanted [pin_rules $name]
  switch -- $wanted {
    "" { lappend wrong_pins "$name has no side rule" }
    east-south {
      if {$nearest ne "east" || $y > $ne_y} {
        lappend wrong_pins "$name on the $nearest edge at y = [um $y], wanted east edge of the south leg"
      }
    }
    west {
      if {$nearest ne "west" || $y < $stack_y0 || $y > $stack_y1} {
        lappend wrong_pins "$name on the $nearest edge at y = [um $y], wanted west edge beside the row SRAMs"
      }
    }
    default {
      if {$nearest ne $wanted} {
        lappend wrong_pins "$name on the $nearest edge, wanted $wanted"
      }
    }
  }
}
result pins [expr {[llength $wrong_pins] == 0}] \
  "$pin_count pins placed, [llength $wrong_pins] wrong: [lrange $wrong_pins 0 4]"

# ----------------------------------------------------------------------------
# Routing layers and wires
# ----------------------------------------------------------------------------
set max_index [lsearch -exact $layer_order $MAX_ROUTING_LAYER]
set metal5    [lsearch -exact $layer_order Metal5]
result layer-settings [expr {$max_index >= 0 && $max_index <= $metal5}] \
  "signals on $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER"

set allowed_signal_layers [lrange $layer_order 0 $metal5]
set keep_out_wires {}
set wrong_layers {}

# Walks the routing of one net. A wire's box is its path widened by half
# its width, and a via counts as its centre point.
proc check_routing {net_name routing special} {
  global layer_width allowed_signal_layers keep_out_wires wrong_layers
  set tokens [regexp -all -inline {\S+} $routing]
  set layer ""
  set width 0
  set last {}
  set count [llength $tokens]
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    switch -- $token {
      ROUTED - FIXED - COVER - SHIELD - NOSHIELD - NEW {
        incr i
        set layer [lindex $tokens $i]
        if {![info exists layer_width($layer)]} {
          fatal "net $net_name routes on unknown layer $layer"
        }
        if {$special && [string is integer -strict [lindex $tokens [expr {$i + 1}]]]} {
          incr i
          set width [expr {[lindex $tokens $i] / 2.0}]
        } else {
          set width [expr {$layer_width($layer) * $::units / 2.0}]
        }
        if {$special ? ($layer eq "TopMetal2") : ($layer ni $allowed_signal_layers)} {
          lappend wrong_layers "$net_name on $layer"
        }
        set last {}
      }
      ( {
        set x [lindex $tokens [expr {$i + 1}]]
        set y [lindex $tokens [expr {$i + 2}]]
        if {$x eq "*"} { set x [lindex $last 0] }
        if {$y eq "*"} { set y [lindex $last 1] }
        if {![string is integer -strict $x] || ![string is integer -strict $y]} {
          fatal "net $net_name: cannot read point near token $i"
        }
        while {[lindex $tokens $i] ne ")"} {
          incr i
        }
        if {[llength $last] == 2} {
          # Special wires end flush with their points, others extend by
          # half their width.
          lassign $last lx ly
          set along [expr {$special ? 0 : $width}]
          set grow_x [expr {$x == $lx ? $width : $along}]
          set grow_y [expr {$y == $ly ? $width : $along}]
          set box [list [expr {min($x, $lx) - $grow_x}] [expr {min($y, $ly) - $grow_y}] \
                        [expr {max($x, $lx) + $grow_x}] [expr {max($y, $ly) + $grow_y}]]
          if {[in_keep_out {*}$box]} {
            lappend keep_out_wires "$net_name on $layer"
          }
        }
        set last [list $x $y]
      }
      RECT {
        # A patch relative to the last point.
        set values [lmap v [lrange $tokens [expr {$i + 1}] [expr {$i + 6}]] {
          if {$v in {( )}} continue; set v
        }]
        if {[llength $values] != 4 || [llength $last] != 2} {
          fatal "net $net_name: cannot read RECT"
        }
        lassign $values dx0 dy0 dx1 dy1
        lassign $last x y
        if {[in_keep_out [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]} {
          lappend keep_out_wires "$net_name patch on $layer"
        }
        incr i 6
      }
      + {
        # A property of the net ends the routing walk.
        set next [lindex $tokens [expr {$i + 1}]]
        if {$next ni {SHAPE MASK STYLE}} {
          return
        }
        incr i
        if {$next in {SHAPE MASK STYLE}} {
          incr i
        }
      }
      default {
        # Any other word names a via at the last point.
        if {[string match "*TopVia2*" $token] || [string match "*TopMetal2*" $token]} {
          lappend wrong_layers "$net_name via $token"
        }
        if {[llength $last] == 2 && [in_keep_out {*}$last {*}$last]} {
          lappend keep_out_wires "$net_name via $token"
        }
      }
    }
  }
}

foreach body $nets {
  set position [string first "+ ROUTED" $body]
  if {$position >= 0} {
    regexp {^-\s+(\S+)} $body -> net_name
    check_routing $net_name [string range $body [expr {$position + 2}] end] 0
  }
}
foreach body $special_nets {
  set position [string first "+ ROUTED" $body]
  if {$position >= 0} {
    regexp {^-\s+(\S+)} $body -> net_name
    check_routing $net_name [string range $body [expr {$position + 2}] end] 1
  }
}
foreach body $fills {
  if {[regexp {^-\s+LAYER\s+(\S+)} $body -> layer]} {
    set values [regexp -all -inline {\-?\d+} [lindex [regexp -inline {RECT.*} $body] 0]]
    if {[llength $values] >= 4 && [in_keep_out {*}[lrange $values 0 3]]} {
      lappend keep_out_wires "fill on $layer"
    }
    if {$layer eq "TopMetal2"} {
      lappend wrong_layers "fill on TopMetal2"
    }
  }
}
result keep-out-wires [expr {[llength $keep_out_wires] == 0}] \
  "[llength $keep_out_wires] wires or fills in the north-east quarter [lrange [lsort -unique $keep_out_wires] 0 3]"
result layers [expr {[llength $wrong_layers] == 0}] \
  "[llength $wrong_layers] shapes on forbidden layers [lrange [lsort -unique $wrong_layers] 0 3]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Spare registers are counted apart and must stay off the chains.
set plain_flops 0
set scan_flops {}
set spare_flops {}
set scan_masters [dict values $SCAN_CELL_MAP]
foreach name [array names component_master] {
  set master $component_master($name)
  if {[dict exists $SCAN_CELL_MAP $master]} {
    incr plain_flops
  } elseif {$master in $scan_masters && [string match "${SPARE_PREFIX}*" $name]} {
    lappend spare_flops $name
  } elseif {$master in $scan_masters} {
    lappend scan_flops $name
  }
}
result scan-cells [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] functional scan flops, [llength $spare_flops] spare scan flops, $plain_flops plain flops"

if {$stitched} {
  # Connectivity: every pin of a net, components as "component pin" and ports
  # as "PIN name".
  array set net_terms {}
  array set term_net {}
  foreach body $nets {
    set head $body
    set position [string first "+" $body]
    if {$position >= 0} {
      set head [string range $body 0 [expr {$position - 1}]]
    }
    regexp {^-\s+(\S+)} $head -> net_name
    foreach {- component pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head] {
      lappend net_terms($net_name) [list $component $pin]
      set term_net($component,$pin) $net_name
    }
  }

  proc pass_through {master} {
    global pin_direction
    set inputs 0
    set outputs 0
    foreach key [array names pin_direction $master,*] {
      switch -- $pin_direction($key) {
        INPUT  { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
  }

  # Next element after a net: the one SCD pin or scan_out port it reaches,
  # through buffers and inverters.
  proc chain_next {net_name scan_out} {
    global net_terms term_net component_master pin_direction
    set found {}
    set queue [list $net_name]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen $net] || ![info exists net_terms($net)]} {
        continue
      }
      dict set seen $net 1
      foreach term $net_terms($net) {
        lassign $term component pin
        if {$component eq "PIN"} {
          if {$pin eq $scan_out} {
            lappend found [list PORT $pin]
          }
          continue
        }
        set master $component_master($component)
        if {$pin eq "SCD"} {
          lappend found [list FLOP $component]
        } elseif {[info exists pin_direction($master,$pin)] &&
                  $pin_direction($master,$pin) eq "INPUT" && [pass_through $master]} {
          foreach key [array names pin_direction $master,*] {
            if {$pin_direction($key) eq "OUTPUT"} {
              set output [lindex [split $key ,] 1]
              if {[info exists term_net($component,$output)]} {
                lappend queue $term_net($component,$output)
              }
            }
          }
        }
      }
    }
    return $found
  }

  set chain_count [expr {$CORE_CHAINS + 1}]
  set on_chains 0
  set chain_lengths {}
  set chain_faults {}
  set visited [dict create]
  for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in  "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"
    if {![info exists term_net(PIN,$scan_in)]} {
      lappend chain_faults "$scan_in has no net"
      lappend chain_lengths 0
      continue
    }
    set net $term_net(PIN,$scan_in)
    set length 0
    set last ""
    while {1} {
      set next [chain_next $net $scan_out]
      if {[llength $next] != 1} {
        lappend chain_faults "chain $index after [expr {$last eq "" ? $scan_in : $last}] reaches [llength $next] scan inputs"
        break
      }
      lassign [lindex $next 0] kind name
      if {$kind eq "PORT"} {
        if {[string match "*${SYNC_FIRST_STAGE}*" $last]} {
          lappend chain_faults "chain $index ends on the synchronizer stage $last"
        }
        break
      }
      if {[dict exists $visited $name]} {
        lappend chain_faults "chain $index meets $name a second time"
        break
      }
      dict set visited $name 1
      incr length
      set last $name
      if {![info exists term_net($name,Q)]} {
        lappend chain_faults "chain $index stops at $name, whose Q is open"
        break
      }
      set net $term_net($name,Q)
    }
    lappend chain_lengths $length
    incr on_chains $length
  }
  result scan-chains [expr {[llength $chain_faults] == 0 && $on_chains == [llength $scan_flops]}] \
    "$chain_count chains of {$chain_lengths} flops, $on_chains of [llength $scan_flops] scan flops; [lrange $chain_faults 0 2]"

  # No spare register on a chain: its SCD and Q reach no chain element
  set spare_faults {}
  foreach name $spare_flops {
    if {[info exists term_net($name,Q)] && [llength $net_terms($term_net($name,Q))] > 1} {
      lappend spare_faults "$name drives [lindex $net_terms($term_net($name,Q)) 0]"
    }
    if {[info exists term_net($name,SCD)]} {
      foreach term $net_terms($term_net($name,SCD)) {
        lassign $term component pin
        if {$pin eq "Q" && [info exists component_master($component)] && $component_master($component) in $scan_masters} {
          lappend spare_faults "$name shifts from $component"
        }
      }
    }
  }
  result spare-flops [expr {[llength $spare_faults] == 0}] \
    "[llength $spare_flops] spare scan flops off the chains; [lrange $spare_faults 0 2]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed on $def_file"
  exit 1
}
puts "check_floorplan: all checks passed on $def_file"
