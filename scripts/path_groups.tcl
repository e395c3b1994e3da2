# ============================================================================
# path_groups.tcl : worst slack of each path group, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] .. flow corners.tcl]

set MODE   [setting_from_env TIMING_MODE func]
set CORNER [setting_from_env TIMING_CORNER slow]
set SDC    [setting_from_env TIMING_SDC $REPO_DIR/constraints/thebe_fbc_$MODE.sdc]
set SPEF   [setting_from_env TIMING_SPEF ""]
set STAGE  [setting_from_env TIMING_STAGE 9_final]
set REPORT [setting_from_env TIMING_REPORT $REPO_DIR/$BUILD_ROOT/reports/path_groups_${MODE}_$CORNER.txt]

switch $CORNER {
  slow    { set libraries $LIB_SLOW }
  fast    { set libraries $LIB_FAST }
  default { error "unknown corner $CORNER" }
}
set libraries [setting_from_env TIMING_LIBERTY $libraries]

# A stage before routing has no parasitics to read, and is timed on the
# placement estimate, which an empty SPEF asks for.
if {$SPEF eq "" && $STAGE eq "9_final"} {
  error "the final layout needs its SPEF"
}
set inputs [list $BUILD_DIR/$STAGE.odb $SDC {*}$libraries]
if {$SPEF ne ""} {
  lappend inputs $SPEF
}
foreach file $inputs {
  if {![file isfile $file]} {
    error "input '$file' not found"
  }
}

# ----------------------------------------------------------------------------
# One mode at one corner
# ----------------------------------------------------------------------------
foreach lef $LEF_FILES {
  read_lef $lef
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $BUILD_DIR/$STAGE.odb

# The port budgets refer to the register nearest the mean clock arrival,
# which the SDC measures as it is read, so the parasitics come first.
if {$SPEF eq ""} {
  source $RC_FILE
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
  estimate_parasitics -placement
} else {
  read_spef $SPEF
}
# Clocks are ideal before the clock-tree stage (7_cts).
set ::clock_tree_built [expr {[scan $STAGE %d] >= 7}]
read_sdc $SDC
set_thread_count $NUM_THREADS

# ----------------------------------------------------------------------------
# Pin sets
# ----------------------------------------------------------------------------
proc pin_set {pins} {
  set members [dict create]
  foreach pin $pins {
    dict set members $pin 1
  }
  return $members
}

proc pins_except {pins excluded} {
  set skip [pin_set $excluded]
  lmap pin $pins { if {[dict exists $skip $pin]} continue; set pin }
}

proc pins_among {pins members} {
  set keep [pin_set $members]
  lmap pin $pins { if {![dict exists $keep $pin]} continue; set pin }
}

proc ports_of {names direction} {
  set found {}
  foreach port [get_ports $names] {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  if {[llength $found] == 0} {
    error "no $direction port among $names"
  }
  return $found
}

set macros {}
foreach master $SRAM_MASTERS {
  set macros [concat $macros [get_cells -hier -filter "ref_name == $master"]]
}
set gates  [get_cells -hier -filter "ref_name == $CLOCK_GATE_MASTER"]
if {[llength $macros] == 0 || [llength $gates] == 0} {
  error "found [llength $macros] SRAMs and [llength $gates] clock gates"
}
set macro_pins [get_pins -of_objects $macros]

# The SRAMs have clock-to-output arcs, so they are among the registers and
# are taken out of the register sets.
foreach clock {clk hclk} {
  set async_pins($clock) [pins_except [all_registers -clock $clock -edge_triggered -async_pins] $macro_pins]
  set clock_pins($clock) [pins_except [all_registers -clock $clock -edge_triggered -clock_pins] $macro_pins]
  set data_pins($clock)  [pins_except \
    [all_registers -clock $clock -edge_triggered -data_pins] [concat $macro_pins $async_pins($clock)]]
}

set macro_clock_pins [pins_among [all_registers -clock_pins] $macro_pins]
set macro_data_pins  [pins_among [all_registers -data_pins] $macro_pins]

set enable_pins {}
foreach pin [get_pins -of_objects $gates -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] in {GATE SCE}} {
    lappend enable_pins $pin
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Each group is a name, a path selection and the paths it keeps: timed
# (against a clock) or bound (under a set_max_delay). A timed group can
# narrow to one capture clock.
set groups [list \
  "clk register to register"  [list -from $clock_pins(clk) -to $data_pins(clk)]   timed \
  "hclk register to register" [list -from $clock_pins(hclk) -to $data_pins(hclk)] timed \
  "pixel in"                  [list -from [ports_of pix_* input]]                 timed \
  "pixel out"                 [list -to [ports_of pix_* output]]                  timed \
  "frame memory in"           [list -from [ports_of fm_* input]]                  timed \
  "frame memory out"          [list -to [ports_of fm_* output]]                   timed \
  "AHB in"                    [list -from [ports_of ahb_* input]]                 timed \
  "AHB out"                   [list -to [ports_of ahb_* output]]                  timed \
  "test in"                   [list -from [ports_of scan_* input]]                timed \
  "test out"                  [list -to [ports_of scan_* output]]                 timed \
  "clock and reset in"        [list -from [get_ports {clk hclk rst_n hresetn}]]   timed \
  "clk to hclk bound"         [list -from [get_clocks clk] -to [get_clocks hclk]] bound \
  "hclk to clk bound"         [list -from [get_clocks hclk] -to [get_clocks clk]] bound \
  "rst_n bound"               [list -from [get_ports rst_n]]                      bound \
  "scan_mode bound"           [list -from [get_ports scan_mode]]                  bound \
  "hresetn bound"             [list -from [get_ports hresetn]]                    bound \
  "clk recovery, removal"     [list -to $async_pins(clk)]                         timed \
  "hclk recovery, removal"    [list -to $async_pins(hclk)]                        timed \
  "clk clock gating"          [list -to $enable_pins]                             {timed clk} \
  "hclk clock gating"         [list -to $enable_pins]                             {timed hclk} \
  "SRAM inputs"               [list -to $macro_data_pins]                         timed \
  "SRAM outputs"              [list -from $macro_clock_pins]                      timed \
]

# Worst slack, startpoint and endpoint of the kept paths, or an empty list.
# A recovery check shares its path group with the bound paths of the
# asynchronous inputs, so the search asks for more paths at each endpoint
# until every endpoint shows a kept path or has no more.
set MOST_PATHS    10000000
set MOST_ATTEMPTS 5

proc is_kept {path kind capture} {
  if {[$path is_path_delay] != ($kind eq "bound")} {
    return 0
  }
  return [expr {$capture eq "" || [get_name [get_property $path endpoint_clock]] eq $capture}]
}

proc worst_path {selection path_delay keep} {
  lassign $keep kind capture
  set worst {}
  set count 1
  for {set attempt 1} {1} {incr attempt} {
    set found [dict create]
    set kept  [dict create]
    foreach path [find_timing_paths {*}$selection -path_delay $path_delay \
                    -group_path_count $::MOST_PATHS -endpoint_path_count $count] {
      set endpoint [get_property $path endpoint]
      dict incr found $endpoint
      if {![is_kept $path $kind $capture]} {
        continue
      }
      dict set kept $endpoint 1
      set slack [get_property $path slack]
      if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] \
                               [get_full_name $endpoint]]
      }
    }
    set open {}
    dict for {endpoint paths} $found {
      if {![dict exists $kept $endpoint] && $paths >= $count} {
        lappend open $endpoint
      }
    }
    if {[llength $open] == 0} {
      return $worst
    }
    if {$attempt == $::MOST_ATTEMPTS} {
      error "[llength $open] endpoints still show only other paths at $count paths each"
    }
    set count [expr {$count * 8}]
    set selection [dict merge $selection [list -to $open]]
  }
}

set rows {}
foreach {name selection keep} $groups {
  foreach {check path_delay} {setup max hold min} {
    set worst [worst_path $selection $path_delay $keep]
    if {[llength $worst] == 0} {
      lappend rows [list $name $check "no path" "" ""]
    } else {
      lassign $worst slack start end
      lappend rows [list $name $check [format "%.3f" $slack] $start $end]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set widths {0 0 0 0 0}
foreach row [concat [list {group check slack startpoint endpoint}] $rows] {
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
set line_format [format "%%-%ds  %%-%ds  %%%ds  %%-%ds  %%s" {*}[lrange $widths 0 3]]

file mkdir [file dirname $REPORT]
set out [open $REPORT w]
puts $out "Worst slack by path group of $DESIGN, mode $MODE, corner $CORNER (ns)"
puts $out ""
puts $out "layout      $BUILD_DIR/$STAGE.odb"
puts $out "parasitics  [expr {$SPEF eq "" ? "placement estimate" : $SPEF}]"
puts $out "constraints $SDC"
foreach lib $libraries {
  puts $out "library     $lib"
}
puts $out ""
puts $out "Setup rows of recovery groups give recovery, and hold rows removal."
puts $out "Paths under a set_max_delay are counted in the bound groups only."
puts $out ""
puts $out [format $line_format group check slack startpoint endpoint]
set previous ""
foreach row $rows {
  lassign $row name check slack start end
  puts $out [string trimright [format $line_format \
    [expr {$name eq $previous ? "" : $name}] $check $slack $start $end]]
  set previous $name
}
close $out

set table [open [file rootname $REPORT].tsv w]
puts $table [join {mode corner group check slack startpoint endpoint} "\t"]
foreach row $rows {
  puts $table [join [list $MODE $CORNER {*}$row] "\t"]
}
close $table

set text [open $REPORT]
puts [read $text]
close $text
