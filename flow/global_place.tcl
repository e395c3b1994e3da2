# ============================================================================
# global_place.tcl : global placement around the fixed SRAMs
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
load_stage 3_grid

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ----------------------------------------------------------------------------
# Capture registers at the SRAM pin edges
# ----------------------------------------------------------------------------
# The read path leaves about 0.85 ns of wire after the SRAM's clock to DOUT,
# but the capture registers are pulled toward their loads far away. Each
# register behind a DOUT pin, with the enable gates in front of it, is held
# beside the pin edge of its SRAM.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}]
}

proc capture_cells {macro} {
  set cells [dict create]
  foreach iterm [$macro getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
      set next_nets {}
      foreach net $nets {
        foreach load [$net getITerms] {
          if {[$load isOutputSignal] || ![$load isInputSignal]} {
            continue
          }
          set inst [$load getInst]
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          dict set cells [$inst getName] $inst
          if {[is_register $inst]} {
            continue
          }
          foreach output [$inst getITerms] {
            set out_net [$output getNet]
            if {[$output isOutputSignal] && $out_net ne "NULL" && [$out_net getITermCount] <= 3} {
              lappend next_nets $out_net
            }
          }
        }
      }
      set nets $next_nets
    }
  }
  return [dict values $cells]
}

# The region of each SRAM lies on its pin edge, as deep as a row channel,
# which for a facing pair is the whole channel between the two.
set capture_depth [expr {round($CAPTURE_DEPTH * $dbu)}]
foreach macro [find_instances "*u_macro"] {
  set box [$macro getBBox]
  set wrapper [lindex [split [regsub {\.g_macro\.u_macro$} [$macro getName] ""] .] end]
  if {[$macro getOrient] eq "MX"} {
    set y0 [$box yMax]
    set y1 [expr {[$box yMax] + $capture_depth}]
  } else {
    set y0 [expr {[$box yMin] - $capture_depth}]
    set y1 [$box yMin]
  }
  set region [odb::dbRegion_create $block "capture_region_$wrapper"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set group [odb::dbGroup_create $region "capture_$wrapper"]

  set count 0
  foreach inst [capture_cells $macro] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  puts "pin edge of $wrapper holds $count capture cells"
}

# Timing weights the nets, but the netlist is left alone: the repair passes
# that timing-driven placement runs on a placement that is still rough
# (overflow 0.3 and 0.18) kept 6,511 buffers (45,841 um2) on wires that the
# spread placement no longer has, and the design still had 1.3 ns of setup
# slack at sign-off. Electrical repair after legalization and timing repair
# after the clock tree add what the final placement needs.
global_placement \
  -density $PLACE_DENSITY \
  -random_seed $PLACE_SEED \
  -routability_driven \
  -timing_driven \
  -keep_resize_below_overflow $PLACE_KEEP_RESIZE

# ----------------------------------------------------------------------------
# Repeaters on the read paths
# ----------------------------------------------------------------------------
# Buffers that placement adds between a DOUT pin and its capture register
# belong to no group and can be left far outside the channel. They are put
# back on the straight line from the pin to the register before
# legalization.
proc single_stage {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [$inst getGroup] eq "NULL"}]
}

set moved 0
foreach macro [find_instances "*u_macro"] {
  foreach iterm [$macro getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set chain {}
    set net [$iterm getNet]
    set target NULL
    while {[llength $chain] < 4} {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set inst [lindex $loads 0]
      if {![single_stage $inst]} {
        set target $inst
        break
      }
      lappend chain $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set net [$output getNet]
        }
      }
    }
    if {[llength $chain] == 0 || $target eq "NULL" || [$target getGroup] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x0 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y0 [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [$target getLocation] x1 y1
    set steps [expr {[llength $chain] + 1}]
    set index 1
    foreach inst $chain {
      $inst setLocation [expr {$x0 + ($x1 - $x0) * $index / $steps}] \
                        [expr {$y0 + ($y1 - $y0) * $index / $steps}]
      incr index
      incr moved
    }
  }
}
puts "read path repeaters moved: $moved"

# A capture register can still land at the far end of its channel: one of
# line SRAM 1 stood 706 um from its DOUT pin, whose wire then took 111 fF
# against the pin's limit of 64. A capture register fed straight from a
# DOUT pin and further than CAPTURE_REACH from it is put beside the pin.
set CAPTURE_REACH 100.0
set reach [expr {round($CAPTURE_REACH * $dbu)}]
set pulled 0
foreach macro [find_instances "*u_macro"] {
  set outward [expr {[$macro getOrient] eq "MX" ? 1 : -1}]
  foreach iterm [$macro getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x0 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y0 [expr {$outward > 0 ? [$pin_box yMax] : [$pin_box yMin]}]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isOutputSignal] || ![is_register $inst]} {
        continue
      }
      lassign [$inst getLocation] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) > $reach} {
        $inst setLocation $x0 [expr {$y0 + $outward * round(10 * $dbu)}]
        incr pulled
      }
    }
  }
}
puts "capture registers put beside their pins: $pulled"

# Global placement leaves a few cells inside the free quarter (seven on the
# derivative, among them a register that the core reset tree then reached by
# a 2,800 um detour). The stitching and the trees place by these points, so
# each cell whose centre lies in a hard placement blockage goes to the
# nearest point of a row. thebe_fbc keeps its placement of release 4.1,
# since in a trial the change, with that of the trees' grid, took its cell
# area 634 um2 over the goal.
set RETURN_BLOCKED_CELLS [by_product {fhd 0 qhd 1}]
set row_boxes [lmap row [$block getRows] {$row getBBox}]
set hard_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_boxes [$blockage getBBox]
  }
}
set returned 0
foreach inst [$block getInsts] {
  if {!$RETURN_BLOCKED_CELLS || [[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside 0
  foreach hard $hard_boxes {
    if {$cx > [$hard xMin] && $cx < [$hard xMax] && $cy > [$hard yMin] && $cy < [$hard yMax]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    continue
  }
  set width [expr {[$box xMax] - [$box xMin]}]
  set best {}
  foreach row $row_boxes {
    if {[$row xMax] - [$row xMin] < $width} {
      continue
    }
    set x [expr {min(max([$box xMin], [$row xMin]), [$row xMax] - $width)}]
    set y [$row yMin]
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  if {$best ne ""} {
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr returned
  }
}
puts "cells moved out of hard placement blockages: $returned"

# The channel regions only steer global placement. The legalizer would treat
# them as fences and push every later buffer out of the channels.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

save_stage 4_global
