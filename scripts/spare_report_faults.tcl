# ============================================================================
# spare_report_faults.tcl : planted faults that the spare report must catch
# ============================================================================
#
# Usage: tclsh scripts/spare_report_faults.tcl list
#        tclsh scripts/spare_report_faults.tcl judge WORK_DIR
# In the layout tool, with SPARE_FAULT=NAME and SPARE_FAULT_DB=FILE, the
# script writes a copy of the stage's database with the fault NAME to FILE,
# reading the wire budget that SPARE_BUDGET names. The report runs in
# WORK_DIR/FAULT on each planted copy, and on the unmodified layout as the
# fault none, and leaves its exit code in status. judge passes only if the
# unmodified layout passes and every copy ends as its entry expects: failed
# by the check named, or passed.

set FAULTS {
  none                  pass
  group-deleted         distance
  dont-touch-cleared    dont_touch
  input-untied          ties
  register-stitched     scan
  register-off-tree     clock
  eco-short             eco
  clusters-beyond       eco
  clk-nor3-beyond       eco
  hclk-nor4-beyond      eco
  hclk-nor4-within      pass
  nor3-shared           eco
  leaves-full           places
  hclk-registers-moved  places
  no-spares             input
  budget-missing        input
  database-missing      input
}

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# List and judge
# ----------------------------------------------------------------------------
if {![info exists ::env(SPARE_FAULT)]} {
  lassign $argv mode work_dir
  if {$mode eq "list"} {
    puts [join [dict keys $FAULTS]]
    exit 0
  }
  if {$mode ne "judge" || $work_dir eq ""} {
    puts "usage: tclsh [info script] list | judge WORK_DIR"
    exit 1
  }
  set missed 0
  dict for {fault expected} $FAULTS {
    set folder [file join $work_dir $fault]
    set report [file join $folder spare_report.txt]
    if {![file exists [file join $folder status]]} {
      puts "FAIL $fault: not planted, see [file join $folder plant.log]"
      incr missed
      continue
    }
    set status [string trim [read_file [file join $folder status]]]
    set verdict ""
    if {[file exists $report]} {
      set verdict [lindex [split [string trim [read_file $report]] \n] end]
    }
    if {$expected eq "pass"} {
      set subject [expr {$fault eq "none" ? "the unmodified layout" : "the planted copy"}]
      if {$status == 0 && $verdict eq "spare report: PASS"} {
        puts "PASS $fault: $subject passes"
      } else {
        puts "FAIL $fault: $subject does not pass (exit $status, '$verdict')"
        incr missed
      }
    } elseif {$status != 0 && [regexp "^spare report: FAIL \\((.*, )?$expected: " $verdict]} {
      puts "PASS $fault: caught ($verdict)"
    } else {
      puts "FAIL $fault: not caught as $expected (exit $status, '$verdict')"
      incr missed
    }
  }
  if {$missed > 0} {
    puts "spare_report_faults: $missed of [dict size $FAULTS] cases went wrong"
    exit 1
  }
  puts "spare_report_faults: every planted fault was caught and every copy that must pass passes"
  exit 0
}

# ----------------------------------------------------------------------------
# Plant
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow stage.tcl]
source [file join [file dirname [info script]] .. flow spare_plan.tcl]

set FAULT    $::env(SPARE_FAULT)
set DATABASE $::env(SPARE_FAULT_DB)
if {![dict exists $FAULTS $FAULT] || $FAULT eq "none"} {
  error "no fault named $FAULT"
}
file delete $DATABASE
if {$FAULT eq "database-missing"} {
  puts "planted $FAULT: no database at $DATABASE"
  exit 0
}
source $::env(SPARE_BUDGET)

load_stage [setting_from_env SPARE_STAGE 9_final]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set groups    [dict create]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp "^(${SPARE_PREFIX}g\\d+)_" $name -> group]} {
    dict lappend groups $group $inst
  } elseif {![string match ${SPARE_PREFIX}* $name]
            && [$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
    lappend registers $inst
  }
}
if {[dict size $groups] == 0} {
  error "no spare group to plant a fault in"
}

set centres {}
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centres [list $group [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# Anchors by clock and the spares within reach of them, as the report
# counts them
set anchor_registers {}
foreach register $registers {
  foreach pattern [concat {*}[dict values $SPARE_ECO_ANCHORS]] {
    if {[string match $pattern [$register getName]]} {
      lappend anchor_registers [list [$register getName] {*}[$register getLocation] [spare_clock_root $register]]
      break
    }
  }
}
set anchors [spare_anchors $anchor_registers]

proc anchor_distance {inst clock} {
  lassign [$inst getLocation] x y
  return [expr {[spare_anchor_distance $::anchors $clock $x $y] / double($::dbu)}]
}

proc spares_within {master clock} {
  set found {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat {*}[dict values $::groups]]] {
    if {[[$inst getMaster] getName] eq $master && [anchor_distance $inst $clock] <= [spare_reach $master $clock]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_cluster {members} {
  set counts [dict create]
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {$master ne $::SPARE_TIE} {
      dict incr counts $master
    }
  }
  set mix [dict get $::SPARE_MIXES $::SPARE_CLUSTER]
  if {[dict size $counts] != [llength $mix] / 2} {
    return 0
  }
  foreach {master count} $mix {
    if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
      return 0
    }
  }
  return 1
}

# Moves cells together in one direction, away from the nearest anchor of a
# clock, until the nearest of the measured cells lies at least the target
# distance (um) from every anchor of that clock. Coarse steps of 5 um find
# the crossing and steps of 0.1 um land on it.
proc shift_until {insts measured clock target} {
  set nearest {}
  foreach inst $measured {
    set here [anchor_distance $inst $clock]
    if {$nearest eq "" || $here < [lindex $nearest 0]} {
      set nearest [list $here $inst]
    }
  }
  lassign [[lindex $nearest 1] getLocation] x y
  set best 1e18
  foreach anchor [dict get $::anchors $clock] {
    set here [expr {abs([lindex $anchor 1] - $x) + abs([lindex $anchor 2] - $y)}]
    if {$here < $best} {
      set best $here
      set from [lrange $anchor 1 2]
    }
  }
  set directions [expr {abs($x - [lindex $from 0]) >= abs($y - [lindex $from 1])
                        ? {{1 0} {0 1} {0 -1} {-1 0}} : {{0 1} {1 0} {-1 0} {0 -1}}}]
  if {$x < [lindex $from 0]} {
    set directions [lmap direction $directions {list [expr {-[lindex $direction 0]}] [lindex $direction 1]}]
  }
  if {$y < [lindex $from 1]} {
    set directions [lmap direction $directions {list [lindex $direction 0] [expr {-[lindex $direction 1]}]}]
  }
  set start [lmap inst $insts {$inst getLocation}]
  set die [[ord::get_db_block] getDieArea]
  foreach direction $directions {
    lassign $direction step_x step_y
    foreach {size limit} [list [expr {5 * $::dbu}] 2000 [expr {$::dbu / 10}] 60] {
      for {set count 0} {$count < $limit} {incr count} {
        set reached 1
        foreach inst $measured {
          if {[anchor_distance $inst $clock] < $target} {
            set reached 0
          }
        }
        if {$reached} {
          break
        }
        foreach inst $insts {
          lassign [$inst getLocation] cell_x cell_y
          $inst setLocation [expr {$cell_x + $step_x * $size}] [expr {$cell_y + $step_y * $size}]
        }
      }
      if {!$reached || $size < $::dbu} {
        break
      }
      # Back one coarse step, then forward in fine ones
      foreach inst $insts {
        lassign [$inst getLocation] cell_x cell_y
        $inst setLocation [expr {$cell_x - $step_x * $size}] [expr {$cell_y - $step_y * $size}]
      }
    }
    set inside 1
    foreach inst $insts {
      lassign [$inst getLocation] cell_x cell_y
      if {$cell_x < [$die xMin] || $cell_x > [$die xMax] || $cell_y < [$die yMin] || $cell_y > [$die yMax]} {
        set inside 0
      }
    }
    if {$reached && $inside} {
      return
    }
    foreach inst $insts location $start {
      $inst setLocation {*}$location
    }
  }
  error "no direction takes [[lindex $measured 0] getName] to $target um from the $clock anchors"
}

# The corner of the die furthest from every anchor
proc far_corner {} {
  set die [[ord::get_db_block] getDieArea]
  set best {}
  foreach x [list [$die xMin] [expr {[$die xMax] - 20 * $::dbu}]] {
    foreach y [list [$die yMin] [expr {[$die yMax] - 4 * $::dbu}]] {
      set nearest [expr {min([spare_anchor_distance $::anchors clk $x $y], [spare_anchor_distance $::anchors hclk $x $y])}]
      if {$best eq "" || $nearest > [lindex $best 0]} {
        set best [list $nearest $x $y]
      }
    }
  }
  return [lrange $best 1 2]
}

# A dont_touch cell or net refuses every change, so the marks are cleared
# first.
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
}

proc remove_cells {insts} {
  set nets {}
  foreach inst $insts {
    release $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach name [lsort -unique $nets] {
    set net [[ord::get_db_block] findNet $name]
    if {[string match ${::SPARE_PREFIX}* $name] && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# The first spare register or gate by name
proc first_spare {kind} {
  set cells [lmap inst [concat {*}[dict values $::groups]] {list [$inst getName] $inst}]
  foreach cell [lsort -index 0 $cells] {
    set master [[[lindex $cell 1] getMaster] getName]
    if {$master eq $::SPARE_TIE} {
      continue
    }
    if {($master eq $::SPARE_REGISTER) == ($kind eq "register")} {
      return [lindex $cell 1]
    }
  }
  error "no spare $kind to plant a fault in"
}

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]}]
}

proc output_net {inst} {
  set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
  return [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
}

proc clocks_a_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [[$iterm getInst] findITerm D] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# The clock port that reaches a net through buffers and inverters alone, as
# the report traces it, or an empty string
proc ungated_clock {net} {
  for {set depth 1} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {$depth > 1 && [$bterm getName] in [list $::CORE_CLOCK $::FABRIC_CLOCK]} {
        return [$bterm getName]
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1 || ![is_tree_cell [lindex $drivers 0]]} {
      return ""
    }
    set net [[[lindex $drivers 0] findITerm A] getNet]
  }
  return ""
}

# Ungated clock leaves of a clock as {net loads}, least loaded first
proc clock_leaves {clock} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_tree_cell $inst]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || ![clocks_a_register $net] || [ungated_clock $net] ne $clock} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    lappend leaves [list $net $loads]
  }
  return [lsort -integer -index 1 $leaves]
}

# Dummy buffers load a net up to the fanout limit. A dont_touch net refuses
# new loads, so its mark is lifted for the fill and set again.
proc fill_net {net} {
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set added 0
  for {} {$loads < $::MAX_FANOUT} {incr loads} {
    set dummy [odb::dbInst_create [ord::get_db_block] $master "fault_load_[incr ::dummy_count]"]
    $dummy setLocation {*}[$driver getLocation]
    $dummy setPlacementStatus PLACED
    [$dummy findITerm A] connect $net
    incr added
  }
  $net setDoNotTouch $kept
  return $added
}
set dummy_count 0

switch -- $FAULT {
  group-deleted {
    # The group whose loss leaves the most registers over their bound
    set losses [dict create]
    foreach register $registers {
      lassign [$register getLocation] x y
      set distances [lsort -real -index 1 [lmap centre $centres {
        lassign $centre group centre_x centre_y
        list $group [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / $dbu}]
      }]]
      set bound [spare_region_value [spare_region_of [$register getName]] bound]
      if {[llength $distances] > 1 && [lindex $distances 1 1] > $bound} {
        dict incr losses [lindex $distances 0 0]
      }
    }
    if {[dict size $losses] == 0} {
      error "no group whose loss leaves a register over its bound"
    }
    set group [lindex [lsort -integer -decreasing -stride 2 -index 1 $losses] 0]
    remove_cells [dict get $groups $group]
    puts "planted $FAULT: $group removed, [dict get $losses $group] registers lose their spares"
  }
  dont-touch-cleared {
    set gate [first_spare gate]
    $gate setDoNotTouch 0
    puts "planted $FAULT: [$gate getName] is no longer dont_touch"
  }
  input-untied {
    set gate [first_spare gate]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        break
      }
    }
    set net [$iterm getNet]
    release $gate
    $iterm disconnect
    $gate setDoNotTouch 1
    $net setDoNotTouch 1
    puts "planted $FAULT: [$gate getName]/[[$iterm getMTerm] getName] taken off [$net getName]"
  }
  register-stitched {
    # The spare register goes into the chain ahead of the nearest scan
    # register, between its scan input and the cell that drove it.
    set spare [first_spare register]
    lassign [$spare getLocation] x y
    set best 1e18
    foreach register $registers {
      set scan_in [$register findITerm SCD]
      if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        continue
      }
      lassign [$register getLocation] register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set victim $register
      }
    }
    set chain_net [[$victim findITerm SCD] getNet]
    release $spare
    release $victim
    [$spare findITerm SCD] disconnect
    [$victim findITerm SCD] disconnect
    [$spare findITerm SCD] connect $chain_net
    set stitch [odb::dbNet_create $block fault_stitch_net]
    [$spare findITerm Q] connect $stitch
    [$victim findITerm SCD] connect $stitch
    puts "planted $FAULT: [$spare getName] drives [$victim getName]/SCD from [$chain_net getName]"
  }
  register-off-tree {
    set spare [first_spare register]
    set clock [$block findBTerm $CORE_CLOCK]
    [$spare findITerm CLK] disconnect
    [$spare findITerm CLK] connect [$clock getNet]
    puts "planted $FAULT: [$spare getName]/CLK moved to the net of port $CORE_CLOCK"
  }
  eco-short {
    # Every group with a spare counted on hclk
    set near {}
    dict for {group members} $groups {
      foreach inst $members {
        set master [[$inst getMaster] getName]
        if {[dict exists $SPARE_ECO_NEEDS $master] && [anchor_distance $inst hclk] <= [spare_reach $master hclk]} {
          lappend near $group
          break
        }
      }
    }
    if {[llength $near] == 0} {
      error "no group near the hclk anchors"
    }
    foreach group $near {
      remove_cells [dict get $groups $group]
    }
    puts "planted $FAULT: [join $near {, }] removed"
  }
  clusters-beyond {
    # The clusters move as a whole until their cells of the first master
    # whose count they decide lie just beyond that master's reach. Where the
    # other groups meet every need alone, the clusters take along every
    # other spare of the master with the least surplus on a clock where the
    # clusters hold some of its cells, so that its count falls short.
    set clusters [lmap {group members} $groups {
      if {![is_cluster $members]} {
        continue
      }
      set group
    }]
    if {[llength $clusters] == 0} {
      error "no capacity cluster in the layout"
    }
    set cells [concat {*}[lmap group $clusters {dict get $groups $group}]]
    set decided {}
    set tightest {}
    foreach {master count} [dict get $SPARE_MIXES $SPARE_CLUSTER] {
      foreach clock {clk hclk} {
        set need [dict get $SPARE_ECO_NEEDS $master $clock]
        set within [spares_within $master $clock]
        set others [lmap inst $within {
          if {[lsearch -exact $cells $inst] >= 0} {
            continue
          }
          set inst
        }]
        if {$decided eq "" && [llength $others] < $need} {
          set decided [list $master $clock]
        }
        set surplus [expr {[llength $within] - $need}]
        if {$need > 0 && [llength $others] < [llength $within]
            && ($tightest eq "" || $surplus < [lindex $tightest 2])} {
          set tightest [list $master $clock $surplus $others]
        }
      }
    }
    set others {}
    if {$decided eq ""} {
      if {$tightest eq ""} {
        error "the clusters hold no spare within reach of a clock that needs its master"
      }
      lassign $tightest master clock surplus others
      set decided [list $master $clock]
    }
    lassign $decided master clock
    set target [expr {[spare_reach $master $clock] + 0.5}]
    set measured [lmap inst $cells {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set inst
    }]
    shift_until $cells $measured $clock $target
    foreach inst $others {
      shift_until [list $inst] [list $inst] $clock $target
    }
    set also [expr {[llength $others] > 0 ? " and [llength $others] other $master" : ""}]
    puts "planted $FAULT: [join $clusters {, }]$also moved until their $master lie [format %.1f $target] um from the $clock anchors"
  }
  clk-nor3-beyond -
  hclk-nor4-beyond {
    lassign [dict get {clk-nor3-beyond {sg13g2_nor3_1 clk} hclk-nor4-beyond {sg13g2_nor4_1 hclk}} $FAULT] master clock
    set target [expr {[spare_reach $master $clock] + 0.5}]
    set moved [spares_within $master $clock]
    foreach inst $moved {
      shift_until [list $inst] [list $inst] $clock $target
    }
    puts "planted $FAULT: [llength $moved] $master moved to [format %.1f $target] um from the $clock anchors"
  }
  hclk-nor4-within {
    # The report must still count a spare just inside its reach.
    set target [expr {[spare_reach sg13g2_nor4_1 hclk] - 0.5}]
    set moved {}
    foreach inst [spares_within sg13g2_nor4_1 hclk] {
      if {[lsearch -exact [spares_within sg13g2_nor4_1 clk] $inst] < 0} {
        shift_until [list $inst] [list $inst] hclk $target
        lappend moved $inst
      }
    }
    # Where clk counts every NOR4 that hclk counts, one of them is moved if
    # it is still within reach of clk there.
    if {[llength $moved] == 0} {
      foreach inst [spares_within sg13g2_nor4_1 hclk] {
        set location [$inst getLocation]
        shift_until [list $inst] [list $inst] hclk $target
        set here [anchor_distance $inst hclk]
        if {$here >= $target && $here <= [spare_reach sg13g2_nor4_1 hclk]
            && [anchor_distance $inst clk] <= [spare_reach sg13g2_nor4_1 clk]} {
          lappend moved $inst
          break
        }
        $inst setLocation {*}$location
      }
    }
    if {[llength $moved] == 0} {
      error "no sg13g2_nor4_1 counted on hclk can be moved to the edge of its reach"
    }
    puts "planted $FAULT: [llength $moved] sg13g2_nor4_1 moved to [format %.1f $target] um from the hclk anchors"
  }
  nor3-shared {
    # Three NOR3s stand within reach of both clocks and the rest far away,
    # so that each clock alone has its two but not both together.
    set placed 0
    set clk_reach  [expr {[spare_reach sg13g2_nor3_1 clk] - 1.0}]
    set hclk_reach [expr {[spare_reach sg13g2_nor3_1 hclk] - 1.0}]
    set point {}
    foreach first [dict get $anchors clk] {
      foreach second [dict get $anchors hclk] {
        lassign $first name x y
        set dx [expr {([lindex $second 1] - $x) / double($dbu)}]
        set dy [expr {([lindex $second 2] - $y) / double($dbu)}]
        if {abs($dx) + abs($dy) > $clk_reach + $hclk_reach} {
          continue
        }
        set along_x [expr {min(abs($dx), $clk_reach)}]
        set along_y [expr {min(abs($dy), $clk_reach - $along_x)}]
        set point [list [expr {round($x + ($dx < 0 ? -1 : 1) * $along_x * $dbu)}] \
                        [expr {round($y + ($dy < 0 ? -1 : 1) * $along_y * $dbu)}]]
        break
      }
      if {$point ne ""} {
        break
      }
    }
    if {$point eq ""} {
      error "no place lies within the NOR3 reach of both clocks"
    }
    set far [far_corner]
    set nor3 [lmap inst [concat {*}[dict values $groups]] {
      if {[[$inst getMaster] getName] ne "sg13g2_nor3_1"} {
        continue
      }
      set inst
    }]
    foreach inst $nor3 {
      $inst setLocation {*}[expr {[incr placed] <= 3 ? $point : $far}]
    }
    puts "planted $FAULT: three sg13g2_nor3_1 at ([expr {[lindex $point 0] / double($dbu)}], [expr {[lindex $point 1] / double($dbu)}]), [expr {[llength $nor3] - 3}] moved to the far corner"
  }
  budget-missing {
    puts "planted $FAULT: the report runs without a wire budget"
  }
  leaves-full {
    # Every leaf of the clock, reset and scan_en trees is filled. Spare
    # registers can stand in for clock places only, so the reset and scan_en
    # places must fail.
    set filled 0
    set leaves 0
    foreach inst [$block getInsts] {
      if {![is_tree_cell $inst]} {
        continue
      }
      set net [output_net $inst]
      if {$net eq "NULL"} {
        continue
      }
      if {[clocks_a_register $net] || [regexp {^tree_(core_reset|fabric_reset|scan_en)(_fabric)?_l1_} [$inst getName]]} {
        incr filled [fill_net $net]
        incr leaves
      }
    }
    if {$filled == 0} {
      error "no tree leaf with room"
    }
    puts "planted $FAULT: $filled dummy loads fill $leaves leaves"
  }
  hclk-registers-moved {
    # The spare registers counted on hclk leaves go to clk leaves, and then
    # the hclk leaves are filled, so that hclk has neither.
    set reach [spare_reach $SPARE_REGISTER hclk]
    set clk_leaves [clock_leaves $CORE_CLOCK]
    if {[llength $clk_leaves] == 0} {
      error "no ungated $CORE_CLOCK leaf"
    }
    set moved 0
    foreach inst [concat {*}[dict values $groups]] {
      if {[[$inst getMaster] getName] ne $SPARE_REGISTER} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if {[$clock_pin getNet] eq "NULL" || [ungated_clock [$clock_pin getNet]] ne $FABRIC_CLOCK
          || [anchor_distance $inst hclk] > $reach} {
        continue
      }
      release $inst
      $clock_pin disconnect
      $clock_pin connect [lindex $clk_leaves [expr {$moved % [llength $clk_leaves]}] 0]
      incr moved
    }
    if {$moved == 0} {
      error "no spare register on an hclk leaf within reach of the hclk anchors"
    }
    set filled 0
    foreach leaf [clock_leaves $FABRIC_CLOCK] {
      incr filled [fill_net [lindex $leaf 0]]
    }
    puts "planted $FAULT: $moved spare registers moved to $CORE_CLOCK leaves, $filled dummy loads fill the hclk leaves"
  }
  no-spares {
    remove_cells [concat {*}[dict values $groups]]
    puts "planted $FAULT: every spare cell removed"
  }
}

write_db $DATABASE
if {$FAULT eq "budget-missing"} {
  file delete $::env(SPARE_BUDGET)
}
