# ============================================================================
# route.tcl : global route, repair and detailed route
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
load_stage_corners 7_cts
set ::clock_tree_built 1
estimate_parasitics -placement
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read, so they are read again
# whenever the parasitics change.
read_stage_modes

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Hold is repaired on the global routes to the hold ECO's aim, and the ECO
# mends what detailed routing takes back (Specification, section 9.6).
set HOLD_MARGIN        [setting_from_env ROUTE_HOLD_MARGIN 0.060]
set ANTENNA_DIODE      sg13g2_antennanp
set ANTENNA_MARGIN     10
set STOP_AFTER_GLOBAL  [setting_from_env STOP_AFTER_GLOBAL 0]

set report_dir $BUILD_DIR/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Only Metal2 to Metal5 carry signals. The upper layers stay free for the
# grid, and TopMetal2 belongs to the chip.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# The router writes a congestion report only when some edge is over its
# capacity, so old reports are removed first.
proc congested_edges {file} {
  set count 0
  if {[file exists $file]} {
    set report [open $file]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*congestion*" $line]} {
        incr count
      }
    }
    close $report
  }
  return $count
}

# The gate is a route on the full track capacity, which must have no edge
# over it. A few edges stay over the derated capacity where the pixel column
# meets the south leg under a TopMetal1 pair, whose via stacks take most of
# the vertical tracks there (3 to 7 edges, each with free tracks). The
# derated count is reported and does not stop the stage.
foreach {layer adjustment} $GRT_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer 0.0
}
file delete -force $report_dir/8_congestion_full.rpt
global_route -congestion_report_file $report_dir/8_congestion_full.rpt
set short [congested_edges $report_dir/8_congestion_full.rpt]
puts "global route: $short gcell edges over the full capacity"
if {$short > 0} {
  error "global route overflows the full track capacity on $short gcell edges"
}

# Derated route, whose guides the detailed router follows
foreach {layer adjustment} $GRT_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $report_dir/8_congestion.rpt
global_route -congestion_report_file $report_dir/8_congestion.rpt -verbose
set overflow [congested_edges $report_dir/8_congestion.rpt]
puts "global route: $overflow gcell edges over the derated capacity"

estimate_parasitics -global_routing
read_stage_modes
report_stage_slack 8_global

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_MARGIN {*}$HOLD_REPAIR_OPTIONS

# ----------------------------------------------------------------------------
# Shared tie cells at the SRAM pins
# ----------------------------------------------------------------------------
# The repairs give each tied SRAM pin (BIST, bit mask, delay) its own tie
# cell, and a merge before the clock-tree stage was split again by that
# stage's repairs (run record 08). After the last repair, the tied pins of
# each macro share tie cells: pins of one value, in their order along the
# pin edge, in runs of at most MAX_FANOUT, on the tie cell of the pin at
# index floor(n/2) of the run. The kept tie cells and their nets are
# dont_touch, so that the hold repair of the routed layout leaves them
# (Specification, section 16.4).
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc share_sram_ties {} {
  set block [ord::get_db_block]
  set kept 0
  set removed 0
  set pins 0
  foreach macro [find_instances "*u_macro"] {
    set tied [dict create]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set tie [tie_driver $net]
      if {$tie ne "NULL"} {
        set box [$iterm getBBox]
        dict lappend tied [[$tie getMaster] getName] \
          [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    dict for {master entries} $tied {
      set along [lsort -integer -index 2 [lsort -integer -index 1 $entries]]
      for {set first 0} {$first < [llength $along]} {incr first $::MAX_FANOUT} {
        set run [lrange $along $first [expr {$first + $::MAX_FANOUT - 1}]]
        set middle [lindex $run [expr {[llength $run] / 2}] 0]
        set shared [$middle getNet]
        foreach entry $run {
          set iterm [lindex $entry 0]
          set net [$iterm getNet]
          incr pins
          if {$net eq $shared} {
            continue
          }
          $iterm disconnect
          $iterm connect $shared
          set loads 0
          foreach other [$net getITerms] {
            if {![$other isOutputSignal]} {
              incr loads
            }
          }
          if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy [tie_driver $net]
            odb::dbNet_destroy $net
            incr removed
          }
        }
        set tie [tie_driver $shared]
        $tie setDoNotTouch 1
        $shared setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "SRAM ties: $pins tied pins on $kept tie cells, $removed tie cells removed"
}
share_sram_ties

detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_slack 8_repair

# ----------------------------------------------------------------------------
# Antennas on global routes
# ----------------------------------------------------------------------------
repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
check_placement -verbose

if {$STOP_AFTER_GLOBAL} {
  save_stage 8_global
  exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $report_dir/8_route_drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -verbose 1

save_stage 8_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The router's report holds one entry for each remaining violation.
set violations 0
if {[file exists $report_dir/8_route_drc.rpt]} {
  set drc [open $report_dir/8_route_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[string match "*violation type*" $line]} {
      incr violations
    }
  }
  close $drc
}
puts "router violations: $violations"

restore_cut_resistance
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $BUILD_DIR/8_route.spef
read_corner_parasitics $BUILD_DIR/8_route.spef
report_stage_slack 8_route
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/8_route_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 \
  >> $report_dir/8_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $report_dir/8_route_timing.rpt
