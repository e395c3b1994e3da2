#!/usr/bin/env tclsh
# ============================================================================
# check_floorplan_faults.tcl : planted faults that the floorplan check must catch
# ============================================================================
#
# Usage: tclsh scripts/check_floorplan_faults.tcl ?DEF? ?WORK_DIR?
# Each fault is planted in a copy of a good, stitched DEF. The run passes
# only if the check fails every copy with the expected message.

set script_dir [file dirname [file normalize [info script]]]
set repo_dir   [file dirname $script_dir]
set check      [file join $script_dir check_floorplan.tcl]

set def_file [expr {[llength $argv] > 0 ? [lindex $argv 0] : "$repo_dir/build/layout/6_place.def"}]
set work_dir [expr {[llength $argv] > 1 ? [lindex $argv 1] : "[file dirname $def_file]/check_faults"}]

if {![file readable $def_file]} {
  puts "FAIL faults: cannot read $def_file"
  exit 1
}
file mkdir $work_dir
set channel [open $def_file r]
set good [read $channel]
close $channel

regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $good -> x0 y0 x1 y1
set inside_x [expr {($x0 + 3 * $x1) / 4}]
set inside_y [expr {($y0 + 3 * $y1) / 4}]

# ----------------------------------------------------------------------------
# Faults: name, expected failure and the substitution that plants it
# ----------------------------------------------------------------------------
set faults [list \
  cell-in-keep-out   keep-out-cells \
    [list {(\n\s*- \S+ sg13g2_[a-z0-9_]+ \+ PLACED \( )\d+ \d+} "\\1$inside_x $inside_y"] \
  sram-turned        sram-u_row_sram_0 \
    [list {(u_row_sram_0\.g_macro\.u_macro \S+ \+ FIXED \( \d+ \d+ \) )N} {\1E}] \
  sram-pins-to-back  pins-u_row_sram_1 \
    [list {(u_row_sram_1\.g_macro\.u_macro \S+ \+ FIXED \( \d+ \d+ \) )FS} {\1N}] \
  line-sram-turned   sram-u_line_sram_1 \
    [list {(u_line_sram_1\.g_macro\.u_macro \S+ \+ FIXED \( \d+ \d+ \) )FS} {\1N}] \
  column-too-narrow  pixel-column \
    [list {(u_row_sram_3\.g_macro\.u_macro \S+ \+ FIXED \( )\d+} "\\1[expr {$x0 + 100000}]"] \
  box-resized        outline \
    [list {DIEAREA \( (\d+) (\d+) \) \( (\d+) } "DIEAREA ( \\1 \\2 ) ( [expr {$x1 + 100000}] "] \
  other-design       design \
    [list {\nDESIGN \S+ ;} "\nDESIGN other_design ;"] \
  pin-wrong-side     pins \
    [list {(- pix_data\[0\] \+ NET [^;]*\+ (?:PLACED|FIXED) \( )\d+ \d+} "\\1[expr {($x0 + $x1) / 4}] $y0"] \
  pin-below-stack    pins \
    [list {(- pix_data\[0\] \+ NET [^;]*\+ (?:PLACED|FIXED) \( )(\d+) \d+} "\\1\\2 [expr {$y0 + 20000}]"] \
  strap-on-top-metal layers \
    [list {(\n\s*)(NEW Metal5 )} "\\1NEW TopMetal2 2000 + SHAPE STRIPE ( 100000 100000 ) ( 200000 100000 )\\1\\2"] \
  strap-in-keep-out  keep-out-wires \
    [list {(\n\s*)(NEW Metal5 )} "\\1NEW Metal5 2000 + SHAPE STRIPE ( $inside_x $inside_y ) ( $x1 $inside_y )\\1\\2"] \
  chain-broken       scan-chains \
    [list {\( (\S+) SCD \) } {}] \
  spare-on-chain     spare-flops \
    [list {(\( PIN scan_in\[0\] \))} {\1 ( spare_g000_sdfrbpq_1_0 Q )}] \
  garbled-line       input \
    [list {\nCOMPONENTS} "\nCOMPONENT_LIST 1 ;\nCOMPONENTS"] \
]

set missed 0
foreach {name expected substitution} $faults {
  lassign $substitution pattern replacement
  set faulty $good
  if {[regsub $pattern $faulty $replacement faulty] != 1} {
    puts "FAIL $name: the fault could not be planted"
    incr missed
    continue
  }
  set path [file join $work_dir $name.def]
  set channel [open $path w]
  puts -nonewline $channel $faulty
  close $channel

  set status [catch {exec tclsh $check $path 2>@1} output]
  if {$status != 0 && [regexp -line "^FAIL $expected: .*$" $output line]} {
    puts "PASS $name: caught ($line)"
  } else {
    puts "FAIL $name: not caught as $expected"
    puts $output
    incr missed
  }
}

# A missing DEF must fail as well.
set status [catch {exec tclsh $check [file join $work_dir absent.def] 2>@1} output]
if {$status != 0 && [string match "*FAIL input: cannot read*" $output]} {
  puts "PASS missing-file: caught"
} else {
  puts "FAIL missing-file: not caught"
  incr missed
}

if {$missed > 0} {
  puts "check_floorplan_faults: $missed planted faults were not caught"
  exit 1
}
puts "check_floorplan_faults: every planted fault was caught"
