# ============================================================================
# clock_tree_report.tcl : skew, insertion and SRAM advance against targets
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

set SPEF   [setting_from_env CLOCK_SPEF ""]
set REPORT [setting_from_env CLOCK_REPORT $BUILD_DIR/reports/clock_tree.rpt]
set TREE_REPORT $BUILD_DIR/reports/7_cts_clock.rpt

set lines    {}
set failures {}

proc out {{text ""}} {
  lappend ::lines $text
}

proc finish {} {
  global lines failures REPORT
  out ""
  if {[llength $failures] > 0} {
    out "clock tree: FAIL ([join $failures {; }])"
  } else {
    out "clock tree: PASS"
  }
  file mkdir [file dirname $REPORT]
  set channel [open $REPORT w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit [expr {[llength $failures] > 0}]
}

proc verdict {pass what} {
  if {$pass} {
    return PASS
  }
  lappend ::failures $what
  return FAIL
}

out "Clock tree of $DESIGN, written by scripts/clock_tree_report.tcl"
out "Targets: Thebe-FBC Specification, section 11 (slow corner)"
out ""

# ----------------------------------------------------------------------------
# Clock-tree stage, placement estimate
# ----------------------------------------------------------------------------
# The stage writes its own figures, which are read back here.
set tree_srams [dict create]
set tree_clocks [dict create]
if {![file readable $TREE_REPORT]} {
  lappend failures "no report of the clock-tree stage ($TREE_REPORT)"
  finish
}
set channel [open $TREE_REPORT]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+u_macro)\s+([-\d.]+)\s+([-\d.]+)\s+(PASS|FAIL)$} $line -> sram arrival advance]} {
    dict set tree_srams $sram $advance
  }
  if {[regexp {^(\w+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\S+\s+\S+\s+(PASS|FAIL)$} \
        $line -> clock registers earliest latest skew insertion]} {
    dict set tree_clocks $clock [list $registers $skew $insertion]
  }
}
close $channel
set expected_srams [expr {[llength $ROW_SRAMS] + [llength $LINE_SRAMS]}]
if {[dict size $tree_srams] != $expected_srams || [dict size $tree_clocks] != [llength $CLOCK_TREE_TARGETS] / 4} {
  lappend failures "$TREE_REPORT holds [dict size $tree_srams] SRAMs and [dict size $tree_clocks] clocks"
  finish
}

# ----------------------------------------------------------------------------
# Final layout, sign-off extraction
# ----------------------------------------------------------------------------
if {$SPEF eq "" || ![file readable $SPEF]} {
  lappend failures "no sign-off parasitics of the slow corner ('$SPEF')"
  finish
}
read_kit_views
read_db $BUILD_DIR/9_final.odb
set_thread_count $NUM_THREADS
read_spef $SPEF
set ::clock_tree_built 1
read_sdc $SDC_FUNC

set register_arrival [mean_clock_arrival $CORE_CLOCK]
out [format "Mean register clock arrival of %s, final layout  %.3f ns" $CORE_CLOCK $register_arrival]
out [format "Parasitics  %s" [file tail $SPEF]]
out ""

set low  [expr {$SRAM_CLOCK_ADVANCE - $SRAM_TAP_TOLERANCE}]
set high [expr {$SRAM_CLOCK_ADVANCE + $SRAM_TAP_TOLERANCE}]
out [format "SRAM advance, aim %.2f +/- %.2f ns" $SRAM_CLOCK_ADVANCE $SRAM_TAP_TOLERANCE]
out [format "%-44s %10s %10s  %s" SRAM "tree stage" final verdict]
foreach sram [lsort [dict keys $tree_srams]] {
  set arrival [get_property [get_pins $sram/$SRAM_CLOCK_PIN] arrival_max_rise]
  set advance [expr {$register_arrival - $arrival}]
  set tree_advance [dict get $tree_srams $sram]
  set pass [expr {$advance >= $low && $advance <= $high && $tree_advance >= $low && $tree_advance <= $high}]
  out [format "%-44s %10.3f %10.3f  %s" $sram $tree_advance $advance \
    [verdict $pass [format "%s advance %.3f ns at the tree stage, %.3f ns final" $sram $tree_advance $advance]]]
}
out ""

# Skew is the spread of the late arrivals over the register clock pins, and
# insertion the mean arrival, as the clock-tree stage takes them. Clock
# gates and spare registers that no leaf reaches are left out there too.
out "Skew and insertion of the registers (ns)"
out [format "%-6s %-12s %9s %9s %9s %9s %10s %16s  %s" clock view registers earliest latest skew insertion target verdict]
foreach {clock skew_limit insertion_low insertion_high} $CLOCK_TREE_TARGETS {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "direction==input && is_clock"] {
    set master [get_property [get_property $pin instance] ref_name]
    if {![string match "sg13g2_*" $master] || [string match "sg13g2_slgcp*" $master]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
      lappend arrivals $arrival
    }
  }
  set target "$skew_limit, $insertion_low-$insertion_high"
  lassign [dict get $tree_clocks $clock] registers skew insertion
  set pass [expr {$skew <= $skew_limit && $insertion >= $insertion_low && $insertion <= $insertion_high}]
  out [format "%-6s %-12s %9d %9s %9s %9.3f %10.3f %16s  %s" $clock "tree stage" $registers - - \
    $skew $insertion $target [verdict $pass [format "%s skew %.3f ns, insertion %.3f ns at the tree stage" \
      $clock $skew $insertion]]]
  if {[llength $arrivals] == 0} {
    lappend failures "no register arrival of $clock on the final layout"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  set insertion [mean_clock_arrival $clock]
  set pass [expr {$skew <= $skew_limit && $insertion >= $insertion_low && $insertion <= $insertion_high}]
  out [format "%-6s %-12s %9d %9.3f %9.3f %9.3f %10.3f %16s  %s" $clock final [llength $arrivals] \
    $earliest $latest $skew $insertion $target [verdict $pass [format \
      "%s skew %.3f ns, insertion %.3f ns on the final layout with the sign-off extraction" \
      $clock $skew $insertion]]]
}

finish
