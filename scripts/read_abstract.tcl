# ============================================================================
# read_abstract.tcl : LEF abstract of the block read into a dictionary
# ============================================================================

# Returns a dictionary with the keys size {WIDTH HEIGHT}, pins and
# obstructions. pins maps a pin name to {direction D use U shapes S} and
# obstructions a layer name to its rectangles, where each shape is
# {LAYER X1 Y1 X2 Y2} and each rectangle {X1 Y1 X2 Y2}, in microns. Any
# line that is not understood is an error.
proc read_abstract {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set channel [open $path r]
  set lines [split [read $channel] "\n"]
  close $channel

  set abstract [dict create size {} pins {} obstructions {}]
  set macros 0
  set pin ""
  set layer ""
  set in_obstructions 0
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|FOREIGN|CLASS|SYMMETRY|SITE|ORIGIN|SHAPE|DATABASE|ANTENNA\w+)\s} $line]
        || $line in {UNITS {END UNITS} {END LIBRARY} PORT END}} {
      continue
    }
    if {[regexp {^MACRO\s+(\S+)$} $line -> name]} {
      incr macros
      dict set abstract macro $name
    } elseif {[regexp {^SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;$} $line -> width height]} {
      dict set abstract size [list $width $height]
    } elseif {[regexp {^PIN\s+(\S+)$} $line -> pin]} {
      dict set abstract pins $pin [dict create direction "" use "" shapes {}]
      set in_obstructions 0
    } elseif {[regexp {^DIRECTION\s+(\w+)\s*;$} $line -> direction] && $pin ne ""} {
      dict set abstract pins $pin direction $direction
    } elseif {[regexp {^USE\s+(\w+)\s*;$} $line -> use] && $pin ne ""} {
      dict set abstract pins $pin use $use
    } elseif {$line eq "OBS"} {
      set in_obstructions 1
      set pin ""
    } elseif {[regexp {^LAYER\s+(\S+)\s*;$} $line -> layer]} {
      if {$pin eq "" && !$in_obstructions} {
        error "$path, line $number: layer outside a pin or the obstructions"
      }
    } elseif {[regexp {^RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;$} \
                $line -> x1 y1 x2 y2]} {
      set box [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                    [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
      if {$layer eq ""} {
        error "$path, line $number: rectangle without a layer"
      }
      if {$in_obstructions} {
        set boxes {}
        if {[dict exists $abstract obstructions $layer]} {
          set boxes [dict get $abstract obstructions $layer]
        }
        lappend boxes $box
        dict set abstract obstructions $layer $boxes
      } elseif {$pin ne ""} {
        set shapes [dict get $abstract pins $pin shapes]
        lappend shapes [concat [list $layer] $box]
        dict set abstract pins $pin shapes $shapes
      } else {
        error "$path, line $number: rectangle outside a pin or the obstructions"
      }
    } elseif {[regexp {^END\s+(\S+)$} $line -> name]} {
      if {$name eq $pin} {
        set pin ""
        set layer ""
      }
    } else {
      error "$path, line $number: unparsed line '$line'"
    }
  }
  if {$macros != 1 || [llength [dict get $abstract size]] != 2} {
    error "$path: expected one macro with a size, found $macros"
  }
  return $abstract
}

# Base name and bit of a pin such as pix_data[5]; the bit is empty for a
# scalar pin.
proc pin_bit {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name ""]
}
