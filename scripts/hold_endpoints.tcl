# ============================================================================
# hold_endpoints.tcl : hold slack of every near endpoint, one mode and SPEF
# ============================================================================

source [file join [file dirname [info script]] .. flow corners.tcl]

set MODE   [setting_from_env HOLD_MODE func]
set SPEF   [setting_from_env HOLD_SPEF ""]
set OUT    [setting_from_env HOLD_OUT ""]
set WINDOW [setting_from_env HOLD_WINDOW 0.3]
set STAGE  [setting_from_env HOLD_STAGE 9_final]
set SDC    [expr {$MODE eq "func" ? $SDC_FUNC : $SDC_SHIFT}]

foreach file [list $BUILD_DIR/$STAGE.odb $SDC $SPEF {*}$LIB_FAST] {
  if {![file isfile $file]} {
    error "input '$file' not found"
  }
}
if {$OUT eq ""} {
  error "HOLD_OUT is not set"
}

foreach lef $LEF_FILES {
  read_lef $lef
}
foreach lib $LIB_FAST {
  read_liberty $lib
}
read_db $BUILD_DIR/$STAGE.odb
# The port budgets refer to the register nearest the mean clock arrival,
# which the SDC measures as it is read, so the parasitics come first.
read_spef $SPEF
set ::clock_tree_built 1
read_sdc $SDC
set_thread_count $NUM_THREADS

with_output_to_variable text {
  report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $WINDOW -format end -digits 4
}

# Lines are 'ENDPOINT (CELL or output) REQUIRED ACTUAL SLACK (MET|VIOLATED)';
# group headers, rules and blank lines are the only others.
set out [open $OUT w]
puts $out "endpoint\tslack_ns"
set count 0
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "min_delay/hold group*" $line] || [string match "---*" $line]
      || [string match "Required*" $line] || [string match "Endpoint*" $line]
      || [string match "No paths found*" $line]} {
    continue
  }
  if {![regexp {^(\S+) \(([^)]*)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
        $line -> endpoint kind required actual slack]} {
    error "unparsed line of the hold report: $line"
  }
  puts $out "$endpoint\t$slack"
  incr count
}
close $out
if {$count == 0} {
  error "no hold endpoint under $WINDOW ns: the report is empty"
}
puts "hold endpoints under $WINDOW ns ($MODE, [file tail $SPEF]): $count"
