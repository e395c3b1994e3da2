# ============================================================================
# exception_cover.tcl : timing endpoints behind each exception of a mode
# ============================================================================

source [file join [file dirname [info script]] .. flow corners.tcl]

set MODE   [setting_from_env TIMING_MODE func]
set CORNER [setting_from_env TIMING_CORNER slow]
set SDC    [setting_from_env TIMING_SDC $REPO_DIR/constraints/thebe_fbc_$MODE.sdc]
set SPEF   [setting_from_env TIMING_SPEF ""]
set STAGE  [setting_from_env TIMING_STAGE 9_final]
set REPORT [setting_from_env TIMING_REPORT $REPO_DIR/$BUILD_ROOT/reports/exceptions_$MODE.txt]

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
# Exceptions held back while the SDC is read
# ----------------------------------------------------------------------------
# Each exception is recorded with its resolved arguments and the text of its
# command, and applied only after the paths it covers have been counted.
# Commands that change timing in other ways have no rule for counting here
# and stop the script.
set COUNTED_COMMANDS {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis}
set REFUSED_COMMANDS {set_clock_groups set_disable_timing set_logic_zero set_logic_one set_logic_dc}
set exceptions {}

foreach command [concat $COUNTED_COMMANDS $REFUSED_COMMANDS] {
  rename ::sta::$command ::sta::${command}_as_read
  catch {rename ::$command ""}
  proc ::sta::$command {args} "hold_back $command {*}\$args"
  interp alias {} ::$command {} ::sta::$command
}

proc hold_back {command args} {
  if {$command in $::REFUSED_COMMANDS} {
    error "$command has no counting rule: [dict get [info frame -2] cmd]"
  }
  lappend ::exceptions [list $command $args [dict get [info frame -2] cmd]]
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

if {[llength $exceptions] == 0} {
  error "no timing exception read from $SDC"
}

# ----------------------------------------------------------------------------
# Source lines
# ----------------------------------------------------------------------------
# The reader hands over each command without its place in the file, so the
# line is found from the command's first line, in the order of the file.
set source [open $SDC]
set sdc_lines [split [read $source] "\n"]
close $source

set next_line 0
foreach exception $exceptions {
  set first [string trim [lindex [split [lindex $exception 2] "\n"] 0]]
  set found ""
  for {set index $next_line} {$index < [llength $sdc_lines]} {incr index} {
    if {[string trim [lindex $sdc_lines $index]] eq $first} {
      set found [expr {$index + 1}]
      set next_line $found
      break
    }
  }
  if {$found eq ""} {
    error "exception '$first' not found in $SDC after line $next_line"
  }
  lappend exception_lines $found
}

# ----------------------------------------------------------------------------
# Path selections
# ----------------------------------------------------------------------------
# Each exception becomes one or more searches, each a list of the path
# delay and the -from, -through and -to objects of its command.
set ENDPOINT_KEYS {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}
set PLAIN_FLAGS   {-ignore_clock_latency -reset_path -start -end}

proc searches {command arguments} {
  if {$command eq "set_case_analysis"} {
    lassign $arguments value objects
    set inputs {}
    set inner  {}
    foreach object $objects {
      if {[sta::object_type $object] eq "Port" && [get_property $object direction] eq "input"} {
        lappend inputs $object
      } else {
        lappend inner $object
      }
    }
    set found {}
    if {[llength $inputs] > 0} {
      lappend found [list min_max -from $inputs]
    }
    if {[llength $inner] > 0} {
      lappend found [list min_max -through $inner]
    }
    if {[llength $found] == 0} {
      error "set_case_analysis names no pin or port: $arguments"
    }
    return $found
  }

  set selection {}
  set sides {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $::ENDPOINT_KEYS} {
      incr index
      lappend selection $word [lindex $arguments $index]
    } elseif {$word eq "-comment"} {
      incr index
    } elseif {$word in {-setup -hold}} {
      lappend sides $word
    } elseif {$word in $::PLAIN_FLAGS || [string is double -strict $word]} {
      continue
    } else {
      error "$command: no counting rule for '$word'"
    }
  }
  if {[llength $selection] == 0} {
    error "$command names no path: $arguments"
  }

  # A setup multicycle moves the hold edge too, so it covers both sides.
  switch $command {
    set_max_delay { set path_delay max }
    set_min_delay { set path_delay min }
    default {
      if {$sides eq "-setup" && $command eq "set_false_path"} {
        set path_delay max
      } elseif {$sides eq "-hold"} {
        set path_delay min
      } else {
        set path_delay min_max
      }
    }
  }
  return [list [list $path_delay {*}$selection]]
}

# ----------------------------------------------------------------------------
# Covered endpoints
# ----------------------------------------------------------------------------
# With every exception held back, the paths an exception would take are
# still timed by their clocks, or unconstrained where an input has no delay
# but the exception's bound, so both kinds are searched.
set MOST_PATHS 10000000

proc endpoints_of {path_delay selection unconstrained} {
  set flags [expr {$unconstrained ? "-unconstrained" : ""}]
  set delays [expr {$path_delay eq "min_max" ? {max min} : [list $path_delay]}]
  set found [dict create]
  foreach delay $delays {
    foreach path [find_timing_paths {*}$selection {*}$flags -path_delay $delay \
                    -group_path_count $::MOST_PATHS -endpoint_path_count 1] {
      dict set found [get_full_name [get_property $path endpoint]] 1
    }
  }
  return $found
}

# A constant can also switch off checks beyond its own paths, for example
# behind the other input of a multiplexer that it selects. The endpoints that
# it leaves with no check are counted with its paths.
proc untimed_by {arguments timed} {
  ::sta::set_case_analysis_as_read {*}$arguments
  set still [endpoints_of min_max {} 0]
  unset_case_analysis [lindex $arguments 1]
  set lost [dict create]
  foreach endpoint [dict keys $timed] {
    if {![dict exists $still $endpoint]} {
      dict set lost $endpoint 1
    }
  }
  return $lost
}

set timed_held_back [endpoints_of min_max {} 0]
set covered [dict create]
set rows {}
foreach exception $exceptions line $exception_lines {
  lassign $exception command arguments text
  set ends [dict create]
  set sides {}
  foreach search [searches $command $arguments] {
    set path_delay [lindex $search 0]
    lappend sides $path_delay
    set ends [dict merge $ends [endpoints_of $path_delay [lrange $search 1 end] 1]]
  }
  if {$command eq "set_case_analysis"} {
    set ends [dict merge $ends [untimed_by $arguments $timed_held_back]]
  }
  set covered [dict merge $covered $ends]
  set checks [dict get {max setup min hold min_max both} [lindex $sides 0]]
  lappend rows [list $line $checks [dict size $ends] [regsub -all {\s+} $text " "]]
}

# ----------------------------------------------------------------------------
# Timed endpoints as read
# ----------------------------------------------------------------------------
foreach exception $exceptions {
  lassign $exception command arguments
  ::sta::${command}_as_read {*}$arguments
}
set timed [endpoints_of min_max {} 0]

set resolved [file rootname $REPORT].sdc
file mkdir [file dirname $REPORT]
write_sdc -no_timestamp $resolved

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $REPORT w]
puts $out "Timing exceptions of $DESIGN, mode $MODE, and the endpoints they cover"
puts $out ""
puts $out "layout      $BUILD_DIR/$STAGE.odb"
puts $out "parasitics  [expr {$SPEF eq "" ? "placement estimate" : $SPEF}]"
puts $out "constraints $SDC"
puts $out "resolved    $resolved"
puts $out ""
puts $out "An exception covers the endpoints of the paths that match its objects,"
puts $out "searched with every exception held back. Case analysis covers the paths"
puts $out "from or through its pins and the endpoints that it leaves with no check."
puts $out ""
puts $out [format "%5s  %-6s  %9s  %s" line checks endpoints command]
foreach row $rows {
  puts $out [format "%5d  %-6s  %9d  %s" {*}$row]
}
puts $out ""
puts $out [format "%-20s %7d" "exceptions" [llength $rows]]
puts $out [format "%-20s %7d" "excepted endpoints" [dict size $covered]]
puts $out [format "%-20s %7d" "timed endpoints" [dict size $timed]]
close $out

set table [open [file rootname $REPORT].tsv w]
puts $table [join {kind mode line checks endpoints command} "\t"]
foreach row $rows {
  puts $table [join [list exception $MODE {*}$row] "\t"]
}
puts $table [join [list total $MODE [llength $rows] [dict size $covered] [dict size $timed] [file tail $SDC]] "\t"]
close $table

set text [open $REPORT]
puts [read $text]
close $text
