# ============================================================================
# eco.tcl : setup and hold repair on the routed layout
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
load_stage_corners 8_trim
set ::clock_tree_built 1

read_corner_parasitics $BUILD_DIR/8_trim.spef

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The repair on global routes aims at the same hold as this stage, and
# detailed routing takes part of it back. This stage restores the aim on the
# layout's own extraction at sign-off's corners. The aim is the
# specification's hold margin of 20 ps, plus the largest difference between
# this view and sign-off's at an endpoint under 0.2 ns, which make
# hold-correlation measures on each final layout (up to 25.4 ps, at an AHB
# output of the derivative, on the layouts of releases 4.0 and 4.1 with the
# cut resistance restored), rounded up to 26 ps, plus 10 ps for layouts not
# measured: 56 ps, so 60 ps (Specification, section 9.6).
set HOLD_TARGET      [setting_from_env HOLD_TARGET 0.060]

# The repairs before routing aim at zero setup slack, and detailed routing
# took up to 0.12 ns from the worst path of the trial layouts of release
# 4.1, which left it under the path-group bar. This stage therefore sizes
# the paths under the bar of the product's fastest grade plus 40 ps, the
# difference of this view to sign-off's rounded up, on the routed layout.
set SETUP_TARGET     [setting_from_env SETUP_TARGET [by_product {fhd 0.40 qhd 0.46}]]
set ECO_ROUNDS       3
set ADJUSTMENTS      {Metal2 0.40 Metal3 0.30 Metal4 0.15 Metal5 0.15}

set report_dir $BUILD_DIR/reports
file mkdir $report_dir
set block [ord::get_db_block]

# The buffers and inverters ahead of every reset pin, which the recovery
# leaves at their size: a downsized one there let the layout tool warn that a
# switching neighbour could flip the reset (RSZ-9971, derivative, trial H).
proc reset_path_buffers {} {
  set block [ord::get_db_block]
  set queue {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen [dict create]
  set cells [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
        continue
      }
      if {![$driver isDoNotTouch]} {
        dict set cells [$driver getName] 1
      }
      set input [$driver findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
  return [get_cells [dict keys $cells]]
}

# The reset trees' long nets take the driver whose reach covers their wire
# by the trees stage's estimate (flow/trees.tcl): up to 620 um for a
# sg13g2_buf_8 and 815 um for a sg13g2_buf_16. Legalization can move a
# repeater far from its planned place, and a net that is then routed
# longer than its driver's reach is cut here by a repeater of the driver's
# kind at the middle of the line from driver to load, so that the repairs
# below find no reset net that switching neighbours could flip
# (Specification, section 16.2): on thebe_fbc of release 4.1,
# tree_core_reset_l1_1042_net was routed over 1,120 um from a
# sg13g2_buf_16 and flagged in this stage. Only nets with one load are
# cut; a longer net with more loads is named in the log and left to the
# crosstalk report (make crosstalk-report).
set RESET_REACH {sg13g2_buf_8 620 sg13g2_buf_16 815}
source [setting_from_env TREE_LAYERS_HOOK ""]

proc cut_long_reset_nets {} {
  set block [ord::get_db_block]
  set cut {}
  foreach net [$block getNets] {
    if {![string match "tree_*reset*" [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![dict exists $::RESET_REACH $master]} {
      continue
    }
    set wire [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
    if {$wire <= [dict get $::RESET_REACH $master]} {
      continue
    }
    if {[llength $loads] != 1} {
      puts [format "reset net %s: %.0f um from a %s, %d loads, not cut" \
        [$net getName] $wire $master [llength $loads]]
      continue
    }
    set load [lindex $loads 0]
    lassign [[$driver getInst] getLocation] x0 y0
    lassign [[$load getInst] getLocation] x1 y1
    set name "[[$driver getInst] getName]_e0"
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $repeater setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $repeater setPlacementStatus PLACED
    set out [odb::dbNet_create $block "${name}_net"]
    set load_inst [$load getInst]
    set load_marked [$load_inst isDoNotTouch]
    $net setDoNotTouch 0
    $load_inst setDoNotTouch 0
    $load disconnect
    $load connect $out
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $out
    $load_inst setDoNotTouch $load_marked
    foreach item [list $repeater $net $out] {
      $item setDoNotTouch 1
    }
    route_nets_on_layers [list [$net getName] [$out getName]] Metal4-Metal5
    puts [format "reset net %s: %.0f um from a %s, cut by %s" [$net getName] $wire $master $name]
    lappend cut $name
  }
  return $cut
}

proc worst_hold {} {
  set worst 1e9
  foreach scene {slow fast shift_slow shift_fast} {
    set worst [expr {min($worst, [lindex [corner_slack $scene min] 0])}]
  }
  return $worst
}

report_stage_slack 8_eco_in
set before [worst_hold]
set setup_before [lindex [corner_slack slow max] 0]
puts [format "hold ECO: worst hold %.3f ns on the routed layout, target %.3f ns" $before $HOLD_TARGET]
puts [format "setup ECO: worst setup %.3f ns on the routed layout, target %.3f ns" $setup_before $SETUP_TARGET]

# ----------------------------------------------------------------------------
# Rounds of repair
# ----------------------------------------------------------------------------
# The first round also sizes down cells on paths with slack beyond the setup
# aim, on this extraction, which reads setup within a few ps of sign-off's
# where the placed estimate of the clock-tree stage's recovery missed it by
# 0.5 ns. A resized cell moves, and its routed nets change the slack of
# others, so the stage extracts again after each round and repeats while an
# aim is missed, up to ECO_ROUNDS.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Only the new and resized cells since the MASTERS snapshot may move, so
# that every other routed wire still meets its pins, and the nets of those
# cells are routed again and the layout extracted. Returns the counts of
# cells and nets.
proc route_changed {masters} {
  global block report_dir MAX_ROUTING_LAYER BUILD_DIR EXTRACTION_RULES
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

  global_route -end_incremental
  detailed_route \
    -output_drc $report_dir/8_eco_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer $MAX_ROUTING_LAYER \
    -verbose 1
  check_placement -verbose

  restore_cut_resistance
  extract_parasitics -ext_model_file $EXTRACTION_RULES
  write_spef $BUILD_DIR/8_eco.spef
  read_corner_parasitics $BUILD_DIR/8_eco.spef
  return [list [llength $changed] [dict size $touched]]
}

proc snapshot_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# The long reset nets are cut, routed and extracted before any repair, so
# that the repairs time them on their routed wire.
set masters [snapshot_masters]
global_route -start_incremental
set cuts [cut_long_reset_nets]
if {[llength $cuts] > 0} {
  lassign [route_changed $masters] cells nets
  puts "ECO: [llength $cuts] long reset nets cut, $nets nets routed again"
} else {
  global_route -end_incremental
  puts "ECO: no long reset net to cut"
}

set rounds 0
for {set round 1} {$round <= $ECO_ROUNDS} {incr round} {
  set hold_now [worst_hold]
  set setup_now [lindex [corner_slack slow max] 0]
  if {$round > 1 && $hold_now >= $HOLD_TARGET && $setup_now >= $SETUP_TARGET} {
    break
  }

  set masters [snapshot_masters]

  # The recovery goes first: after the setup repair the worst path sits at
  # the aim, and a recovery that moved it by a few ps was taken back whole
  # (RSZ-9930, trial H2).
  global_route -start_incremental
  if {$round == 1} {
    set kept [reset_path_buffers]
    puts "ECO round 1: [llength $kept] buffers ahead of reset pins kept at their size"
    set_dont_touch $kept
    repair_timing -recover_power 100 -setup_margin $SETUP_TARGET
    unset_dont_touch $kept
  }
  if {[lindex [corner_slack slow max] 0] < $SETUP_TARGET} {
    repair_timing -setup -setup_margin $SETUP_TARGET
  }
  repair_timing -hold -hold_margin $HOLD_TARGET {*}$HOLD_REPAIR_OPTIONS

  lassign [route_changed $masters] cells nets
  puts "ECO round $round: $cells cells added or resized, $nets nets routed again"
  set rounds $round
  puts [format "ECO round %d: worst hold %.3f ns, worst setup %.3f ns" $round [worst_hold] \
    [lindex [corner_slack slow max] 0]]
}

save_stage 8_eco
if {$rounds == 0} {
  file copy -force $BUILD_DIR/8_trim.spef $BUILD_DIR/8_eco.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage_slack 8_eco
puts [format "hold ECO: worst hold %.3f ns before, %.3f ns after %d rounds" $before [worst_hold] $rounds]
puts [format "setup ECO: worst setup %.3f ns before, %.3f ns after" $setup_before [lindex [corner_slack slow max] 0]]
