# ============================================================================
# insertion_report.tcl : clock insertion delay of the final layout at one
#                        corner, and the arrival at the reference pins that
#                        the hand-off constraints count port delays from
# ============================================================================
# One corner is loaded per session, with its own Liberty and the sign-off
# run's extraction of that corner, so that no corner's delays mix into
# another's. Each session writes one tab-separated file; the make target
# joins the three corners into the table of the integration notes.

source [file join [file dirname [info script]] .. flow stage.tcl]

set CORNER   [setting_from_env INSERTION_CORNER slow]
set SPEF     [setting_from_env INSERTION_SPEF ""]
set HANDOFF_SDC [setting_from_env INSERTION_HANDOFF_SDC ""]
set OUTPUT   [setting_from_env INSERTION_OUT $BUILD_DIR/reports/insertion_$CORNER.tsv]

switch $CORNER {
  slow    { set suffixes {sg13g2_stdcell slow_1p08V_125C slow_1p08V_125C} }
  typ     { set suffixes {sg13g2_stdcell typ_1p20V_25C typ_1p20V_25C} }
  fast    { set suffixes {sg13g2_stdcell fast_1p32V_m40C fast_1p32V_m55C} }
  default { error "unknown corner '$CORNER' (slow, typ or fast)" }
}
lassign $suffixes cells cell_corner sram_corner
set libraries [list $PLATFORM_LIB/${cells}_$cell_corner.lib]
foreach master $SRAM_MASTERS {
  lappend libraries $PLATFORM_LIB/${master}_$sram_corner.lib
}
foreach file [concat $libraries [list $SPEF $HANDOFF_SDC]] {
  if {$file eq "" || ![file readable $file]} {
    error "cannot read '$file'"
  }
}

foreach lef $LEF_FILES {
  read_lef $lef
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $BUILD_DIR/9_final.odb
set_thread_count $NUM_THREADS
read_spef $SPEF
set ::clock_tree_built 1
read_sdc $SDC_FUNC

# The reference pins are those that the hand-off constraints of the
# functional mode name, one for each clock.
set channel [open $HANDOFF_SDC]
set text [read $channel]
close $channel
set references [dict create]
foreach {all clock pin} [regexp -all -inline \
    {set_input_delay \S+ -clock \[get_clocks \{(\w+)\}\] \S+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin
}
if {[dict size $references] == 0} {
  error "no reference pin in $HANDOFF_SDC"
}

set out [open $OUTPUT w]
puts $out "# Written by scripts/insertion_report.tcl at the $CORNER corner from [file tail $SPEF]"
puts $out "corner\tclock\tregisters\tearliest\tlatest\tmean\treference\treference_late\treference_early"
foreach clock {clk hclk} {
  set late {}
  set early {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "direction==input && is_clock"] {
    set master [get_property [get_property $pin instance] ref_name]
    if {![string match "sg13g2_*" $master] || [string match "sg13g2_slgcp*" $master]} {
      continue
    }
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {[string is double -strict $max] && abs($max) < 1e3 && [string is double -strict $min] && abs($min) < 1e3} {
      lappend late $max
      lappend early $min
    }
  }
  if {[llength $late] == 0} {
    error "no register arrival of $clock"
  }
  if {![dict exists $references $clock]} {
    error "no reference pin of $clock in $HANDOFF_SDC"
  }
  set reference [dict get $references $clock]
  set reference_pin [get_pins $reference]
  if {[llength $reference_pin] != 1} {
    error "reference pin $reference not found"
  }
  set mean [mean_clock_arrival $clock]
  puts $out [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%s\t%.3f\t%.3f" $CORNER $clock [llength $late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean $reference \
    [get_property $reference_pin arrival_max_rise] [get_property $reference_pin arrival_min_rise]]
}
close $out
puts "insertion at $CORNER written to $OUTPUT"
