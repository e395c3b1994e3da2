#!/usr/bin/env tclsh
# ============================================================================
# check_handoff_faults.tcl : planted faults that the view read-back must catch
# ============================================================================
#
# Usage: tclsh scripts/check_handoff_faults.tcl plant HANDOFF_DIR WORK_DIR
#        tclsh scripts/check_handoff_faults.tcl judge WORK_DIR
# plant writes one folder per fault, each a copy of the hand-off folder with
# one file changed, and lists them in WORK_DIR/faults.txt as name, corner and
# the check that must fail. The read-back then runs in each folder and
# leaves its log in check.log and its exit code in status. judge passes only
# if every run failed with the expected check.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Index of the brace that closes the group opened at or after start.
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set i [string first "\{" $text $start]} {$i >= 0 && $i < $length} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $i
        }
      }
    }
  }
  error "unbalanced group at $start"
}

# Liberty group of a pin: {start end}, with end on its closing brace.
proc pin_group {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in the model"
  }
  set start [string last "\n" $text $start]
  return [list $start [group_end $text $start]]
}

proc drop_pin {text pin} {
  lassign [pin_group $text $pin] start end
  return [string replace $text $start $end]
}

# Drops every timing group of a pin whose timing_type is one of types.
proc drop_arcs {text pin types} {
  lassign [pin_group $text $pin] start end
  set group [string range $text $start $end]
  set kept ""
  set dropped 0
  set from 0
  while {[set at [string first "timing() \{" $group $from]] >= 0} {
    set at [string last "\n" $group $at]
    set close [group_end $group $at]
    append kept [string range $group $from [expr {$at - 1}]]
    set arc [string range $group $at $close]
    if {[regexp {timing_type : (\w+);} $arc -> type] && $type in $types} {
      incr dropped
    } else {
      append kept $arc
    }
    set from [expr {$close + 1}]
  }
  append kept [string range $group $from end]
  if {$dropped == 0} {
    error "no $types arc of $pin in the model"
  }
  return [string replace $text $start $end $kept]
}

# LEF pin section: {start end}, from the newline before PIN to the end of
# its END line.
proc lef_pin {text pin} {
  set start [string first "\n  PIN $pin\n" $text]
  set end [string first "\n  END $pin\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "no pin $pin in the abstract"
  }
  return [list $start [expr {$end + [string length "\n  END $pin"] - 1}]]
}

proc drop_lef_pin {text pin} {
  lassign [lef_pin $text $pin] start end
  return [string replace $text $start $end]
}

proc move_lef_pin {text pin rectangle} {
  lassign [lef_pin $text $pin] start end
  set section [substitute [string range $text $start $end] {RECT\s+[^;\n]+;} "RECT  $rectangle ;"]
  return [string replace $text $start $end $section]
}

# The parasitics of the first net of a SPEF file
proc drop_spef_net {text} {
  set start [string first "\n*D_NET " $text]
  set end [string first "\n*END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "no net in the parasitics"
  }
  return [string replace $text $start [expr {$end + 5}]]
}

proc substitute {text pattern replacement} {
  if {[regsub $pattern $text $replacement text] != 1} {
    error "pattern '$pattern' not found"
  }
  return $text
}

# ----------------------------------------------------------------------------
# Faults: name, corner, expected failure, file and the change to it
# ----------------------------------------------------------------------------
set faults {
  lef-pin-dropped       slow pins          thebe_fbc.lef
    {drop_lef_pin $text fm_ready}
  lef-pin-moved         slow sides         thebe_fbc.lef
    {move_lef_pin $text pix_valid {500 0 500.72 0.2}}
  lef-obstruction-gap   slow obstructions  thebe_fbc.lef
    {substitute $text {(\n    LAYER TopMetal1 ;\n)(     RECT[^\n]*\n)+} "\n"}
  lib-pin-dropped       slow pins          thebe_fbc_slow.lib
    {drop_pin $text pix_sof}
  lib-direction-flipped slow pins          thebe_fbc_slow.lib
    {substitute $text {(pin\("pix_ready"\) \{\s*direction : )output;} {\1input;}}
  setup-arc-missing     slow arcs          thebe_fbc_slow.lib
    {drop_arcs $text pix_valid setup_rising}
  output-arc-missing    fast arcs          thebe_fbc_fast.lib
    {drop_arcs $text fm_valid rising_edge}
  wrong-corner-model    fast timing        thebe_fbc_fast.lib
    {string map {thebe_fbc_slow thebe_fbc_fast} [read_file $handoff/thebe_fbc_slow.lib]}
  garbled-model-line    slow input         thebe_fbc_slow.lib
    {substitute $text {\n(\s*)direction : input;} "\n\\1direction input"}
  model-missing         slow input         thebe_fbc_slow.lib
    {break}
  sdc-unknown-port      slow input         thebe_fbc_func_140.sdc
    {string cat $text "set_false_path -to \[get_ports {pix_spare}\]\n"}
  spef-net-dropped      slow input         thebe_fbc_slow.spef
    {drop_spef_net $text}
}

# The files carry the product's name, and the derivative's functional
# constraints are those of 120 MHz.
set faults [string map [list thebe_fbc_func_140.sdc ${DESIGN}_[by_product {fhd func_140 qhd func}].sdc \
  thebe_fbc $DESIGN] $faults]

set usage "usage: check_handoff_faults.tcl plant HANDOFF_DIR WORK_DIR | judge WORK_DIR"
set command [lindex $argv 0]

if {$command eq "plant" && [llength $argv] == 3} {
  lassign $argv - handoff work_dir
  if {![file isdirectory $handoff]} {
    puts "FAIL faults: no hand-off folder $handoff"
    exit 1
  }
  set handoff [file normalize $handoff]
  file mkdir $work_dir
  set list [open [file join $work_dir faults.txt] w]
  foreach {name corner expected target change} $faults {
    set dir [file join $work_dir $name]
    file mkdir $dir
    foreach path [glob -directory $handoff *] {
      if {[file tail $path] ne $target} {
        file link -symbolic [file join $dir [file tail $path]] $path
      }
    }
    set text [read_file [file join $handoff $target]]
    set code [catch $change text]
    if {$code == 3} {
      puts "planted $name: $target left out"
    } elseif {$code != 0} {
      puts "FAIL $name: the fault could not be planted ($text)"
      exit 1
    } else {
      write_file [file join $dir $target] $text
      puts "planted $name: $target changed"
    }
    # Parasitics are read by the flat timing of the shift mode, the models
    # by the read-back of the model.
    puts $list "$name $corner $expected [expr {[string match *.spef $target] ? "shift" : "model"}]"
  }
  close $list
  exit 0
}

if {$command ne "judge" || [llength $argv] != 2} {
  puts $usage
  exit 1
}
set work_dir [lindex $argv 1]
set list_file [file join $work_dir faults.txt]
if {![file readable $list_file]} {
  puts "FAIL faults: no fault list in $work_dir"
  exit 1
}

set missed 0
set judged 0
foreach line [split [string trim [read_file $list_file]] "\n"] {
  lassign $line name corner expected step
  set dir [file join $work_dir $name]
  incr judged
  if {![file readable $dir/status] || ![file readable $dir/check.log]} {
    puts "FAIL $name: the read-back left no status or log"
    incr missed
    continue
  }
  set status [string trim [read_file $dir/status]]
  set log [read_file $dir/check.log]
  if {$status != 0 && [regexp -line "^FAIL $expected: .*$" $log caught]} {
    if {[string length $caught] > 160} {
      set caught "[string range $caught 0 59] ... [string range $caught end-95 end]"
    }
    puts "PASS $name: caught ($caught)"
  } else {
    puts "FAIL $name: not caught as $expected (exit $status)"
    incr missed
  }
}
if {$judged != [llength $faults] / 5} {
  puts "FAIL faults: $judged of [expr {[llength $faults] / 5}] faults were run"
  incr missed
}
if {$missed > 0} {
  puts "check_handoff_faults: $missed planted faults were not caught"
  exit 1
}
puts "check_handoff_faults: every planted fault was caught"
