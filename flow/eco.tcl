# ============================================================================
# eco.tcl : hold repair on the routed layout
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
load_stage_corners 8_clock
set ::clock_tree_built 1

read_corner_parasitics $BUILD_DIR/8_clock.spef

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The repair on global routes aims at 100 ps of hold, and detailed routing
# takes part of it back. This stage restores the aim on the layout's own
# extraction at sign-off's corners. The aim is the specification's hold
# margin of 20 ps, plus the largest difference between this view and
# sign-off's at an endpoint under 0.2 ns, which make hold-correlation
# measures on each final layout (35 to 82 ps over release 1.1's closure
# layouts, 53 ps on release 1.0's), plus 10 ps for layouts not measured:
# 115 ps (Specification, section 9.6).
set HOLD_TARGET      [setting_from_env HOLD_TARGET 0.115]
set ADJUSTMENTS      {Metal2 0.40 Metal3 0.30 Metal4 0.15 Metal5 0.15}

set report_dir $BUILD_DIR/reports
file mkdir $report_dir
set block [ord::get_db_block]

proc worst_hold {} {
  set worst 1e9
  foreach scene {slow fast shift_slow shift_fast} {
    set worst [expr {min($worst, [lindex [corner_slack $scene min] 0])}]
  }
  return $worst
}

report_stage_slack 8_eco_in
set before [worst_hold]
puts [format "hold ECO: worst hold %.3f ns on the routed layout, target %.3f ns" $before $HOLD_TARGET]

if {$before >= $HOLD_TARGET} {
  save_stage 8_eco
  file copy -force $BUILD_DIR/8_clock.spef $BUILD_DIR/8_eco.spef
  report_stage_slack 8_eco
  exit
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -hold -hold_margin $HOLD_TARGET {*}$HOLD_REPAIR_OPTIONS

# Only the new and resized cells may move, so that every other routed wire
# still meets its pins.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# The nets of the changed cells are routed again.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold ECO: [llength $changed] cells added or resized, [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route \
  -output_drc $report_dir/8_eco_drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -verbose 1
check_placement -verbose

save_stage 8_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
restore_cut_resistance
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $BUILD_DIR/8_eco.spef
read_corner_parasitics $BUILD_DIR/8_eco.spef
report_stage_slack 8_eco
puts [format "hold ECO: worst hold %.3f ns before, %.3f ns after" $before [worst_hold]]
