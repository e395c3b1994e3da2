# ============================================================================
# area_by_stage.tcl : cell count and area after each layout stage
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

set STAGES [setting_from_env AREA_STAGES \
  "1_floorplan 2_scan 5_trees 5_spares 6_place 7_cts 8_route 8_clock 8_trim 8_eco 9_final"]
set REPORT [setting_from_env AREA_REPORT $BUILD_DIR/reports/area_by_stage.rpt]

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
# The layout tool names the cells that each repair adds by a fixed prefix,
# so a cell's kind follows from its name, then from its master.
set KINDS {
  spare     {spare_*}
  tree      {tree_*}
  port      {input* output*}
  clock     {clkbuf_* clkload* *_clock_tap* *_root}
  hold      {hold*}
  setup     {rebuffer* split* gate_clone* sizeup* place* wire*}
  design    {fanout* load_slew* max_length* max_cap*}
  antenna   {ANTENNA*}
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match "FILLER*" $name] || [string match "*fill*" [$master getName]]} {
    return filler
  }
  if {[string match "TAP*" $name] || [string match "*tap*" [$master getName]]} {
    return tap
  }
  foreach {kind patterns} $::KINDS {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $kind
      }
    }
  }
  if {[string match "sg13g2_tie*" [$master getName]]} {
    return tie
  }
  return logic
}

# Hold cells that drive an SRAM input, directly or through other hold cells.
proc sram_hold_cells {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![string match "hold*" [$driver getName]]} {
          break
        }
        dict set found [$driver getName] 1
        set net "NULL"
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            set net [$input getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# ----------------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------------
foreach lef $LEF_FILES {
  read_lef $lef
}

set columns {logic tie spare tree port clock hold sram_hold setup design antenna tap}
set rows {}
foreach stage $STAGES {
  set file $BUILD_DIR/$stage.odb
  if {![file exists $file]} {
    error "stage database $file not found"
  }
  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} {
    odb::dbChip_destroy [$db getChip]
  }
  read_db $file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sram_hold [sram_hold_cells $block]

  set count [dict create]
  set area  [dict create]
  foreach column [concat $columns filler sram] {
    dict set count $column 0
    dict set area  $column 0.0
  }
  foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    if {$kind eq "hold" && [lsearch -exact $sram_hold [$inst getName]] >= 0} {
      set kind sram_hold
    }
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
  }
  lappend rows [list $stage $count $area]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $REPORT w]
puts $out "Cell count and standard-cell area (um2) by stage, written by scripts/area_by_stage.tcl"
puts $out "SRAMs, fillers and taps aside in the totals; sram_hold counts hold cells that drive an SRAM input."
puts $out ""
set header [format "%-12s %8s %11s" stage cells area]
foreach column $columns {
  append header [format " %16s" $column]
}
puts $out $header
foreach row $rows {
  lassign $row stage count area
  set cells 0
  set total 0.0
  foreach column $columns {
    if {$column eq "tap"} {
      continue
    }
    incr cells [dict get $count $column]
    set total [expr {$total + [dict get $area $column]}]
  }
  set line [format "%-12s %8d %11.0f" $stage $cells $total]
  foreach column $columns {
    append line [format " %6d %9.0f" [dict get $count $column] [dict get $area $column]]
  }
  puts $out $line
}
close $out
puts [read [open $REPORT]]
