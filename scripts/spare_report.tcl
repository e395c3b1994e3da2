# ============================================================================
# spare_report.tcl : spare cells of a layout against their plan
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]
source [file join [file dirname [info script]] .. flow spare_plan.tcl]

set STAGE  [setting_from_env SPARE_STAGE 9_final]
set REPORT [setting_from_env SPARE_REPORT $BUILD_DIR/reports/spares.rpt]

# A metal-only change names the spares that it used in its stage report.
# Those are wired to logic, and the rest must still meet the plan.
set USED_FILE [setting_from_env SPARE_USED ""]

# Wire budget of the product's grade, from scripts/spare_budget.py
set BUDGET_FILE [setting_from_env SPARE_BUDGET ""]

set lines    {}
set failures {}

proc out {{text ""}} {
  lappend ::lines $text
}

proc fail {check text} {
  lappend ::failures [list $check $text]
}

# Findings, verdict and exit status
proc finish {} {
  global failures lines REPORT
  set counts [dict create]
  foreach failure $failures {
    dict incr counts [lindex $failure 0]
  }
  if {[dict size $counts] > 0} {
    out "Findings"
    dict for {check count} $counts {
      set shown 0
      foreach failure $failures {
        lassign $failure label text
        if {$label eq $check && [incr shown] <= 20} {
          out "FAIL $check: $text"
        }
      }
      if {$count > 20} {
        out "FAIL $check: [expr {$count - 20}] more findings"
      }
    }
    out ""
    set reasons [lmap check [dict keys $counts] {list $check [dict get $counts $check]}]
    out "spare report: FAIL ([join [lmap reason $reasons {join $reason ": "}] ", "])"
  } else {
    out "spare report: PASS"
  }

  file mkdir [file dirname $REPORT]
  set channel [open $REPORT w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit [expr {[dict size $counts] > 0}]
}

out "Spare cells of $DESIGN at $STAGE, written by scripts/spare_report.tcl"
out "Plan: Thebe-FBC Specification, section 15"
out ""

if {![file exists $BUILD_DIR/$STAGE.odb]} {
  fail input "database $BUILD_DIR/$STAGE.odb not found"
  finish
}
if {$BUDGET_FILE eq "" || ![file exists $BUDGET_FILE]} {
  fail input "wire budget '$BUDGET_FILE' not found"
  finish
}
if {[catch {source $BUDGET_FILE; spare_route_factor} message]} {
  fail input "wire budget or route factor not read: $message"
  finish
}
foreach master [dict keys $SPARE_ECO_NEEDS] {
  foreach clock [dict keys $SPARE_ECO_ANCHORS] {
    if {![info exists spare_wire_budget] || ![dict exists $spare_wire_budget $master $clock]} {
      fail input "$BUDGET_FILE gives no $clock budget for $master"
    }
  }
}
if {[llength $failures] > 0} {
  finish
}
set used [dict create]
set released [dict create]
if {$USED_FILE ne ""} {
  if {![file exists $USED_FILE]} {
    fail input "report of the change $USED_FILE not found"
    finish
  }
  set section ""
  foreach line [split [read [open $USED_FILE]] \n] {
    if {[string match "Spares used:*" $line]} {
      set section used
    } elseif {[string match "Released cells:*" $line]} {
      set section released
    } elseif {$section ne "" && [regexp {^\s+(\S+)\s} $line -> name]} {
      dict set $section $name 1
    } elseif {[string trim $line] eq ""} {
      set section ""
    }
  }
  if {[dict size $used] == 0} {
    fail input "$USED_FILE lists no spare used"
    finish
  }
  out "Change: [dict size $used] spares used and [dict size $released] released cells on spare ties, as $USED_FILE lists them"
  out ""
}

load_stage $STAGE
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Spare groups and functional registers
# ----------------------------------------------------------------------------
set groups    [dict create]
set registers {}
set anchor_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp "^(${SPARE_PREFIX}g\\d+)_" $name -> group]} {
    dict lappend groups $group $inst
  } elseif {[string match ${SPARE_PREFIX}* $name]} {
    fail groups "$name carries the spare prefix but belongs to no group"
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend registers [list $name [spare_region_of $name] $x $y]
    foreach pattern [concat {*}[dict values $SPARE_ECO_ANCHORS]] {
      if {[string match $pattern $name]} {
        lappend anchor_registers [list $name $x $y [spare_clock_root $inst]]
        break
      }
    }
  }
}
if {[dict size $groups] == 0} {
  fail input "no spare cell in $STAGE"
}
if {[llength $registers] == 0} {
  fail input "no functional register in $STAGE"
}
if {[llength $failures] > 0} {
  finish
}
set groups [dict create {*}[lsort -dictionary -stride 2 -index 0 $groups]]

# The stage numbers its groups from zero without a gap, so a missing number
# is a group that has lost every cell.
set numbers [lmap group [dict keys $groups] {scan [string range $group [string length ${SPARE_PREFIX}g] end] %d}]
for {set number 0} {$number <= [tcl::mathfunc::max {*}$numbers]} {incr number} {
  if {$number ni $numbers} {
    fail groups "[format ${SPARE_PREFIX}g%03d $number] has no cells"
  }
}

# ----------------------------------------------------------------------------
# Net helpers
# ----------------------------------------------------------------------------
proc drivers_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc loads_of {net skip} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $skip} {
      lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found "port [$bterm getName]"
  }
  return $found
}

proc net_source {net} {
  if {$net eq "NULL"} {
    return "no net"
  }
  set drivers [drivers_of $net]
  if {[llength $drivers] == 0} {
    return "net [$net getName] without a driver"
  }
  return "net [$net getName] from [join [lmap inst $drivers {$inst getName}] {, }]"
}

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]}]
}

# The clock port that reaches a net through buffers and inverters alone, or
# an empty string. The net itself must come from a buffer or inverter, since
# a register on the port's net has not been given a leaf of the tree.
proc tree_clock {net} {
  global CORE_CLOCK FABRIC_CLOCK
  set depth 0
  while {$net ne "NULL" && [incr depth] < 100} {
    foreach bterm [$net getBTerms] {
      if {$depth > 1 && [$bterm getName] in [list $CORE_CLOCK $FABRIC_CLOCK]} {
        return [$bterm getName]
      }
    }
    set drivers [drivers_of $net]
    if {[llength $drivers] != 1 || ![is_tree_cell [lindex $drivers 0]]} {
      return ""
    }
    set net [[[lindex $drivers 0] findITerm A] getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
proc nearest_register_region {x y} {
  set best 1e18
  set region ""
  foreach register $::registers {
    set distance [expr {abs([lindex $register 2] - $x) + abs([lindex $register 3] - $y)}]
    if {$distance < $best} {
      set best $distance
      set region [lindex $register 1]
    }
  }
  return $region
}

proc same_counts {first second} {
  if {[dict size $first] != [dict size $second]} {
    return 0
  }
  dict for {key value} $first {
    if {![dict exists $second $key] || [dict get $second $key] != $value} {
      return 0
    }
  }
  return 1
}

set by_master   [dict create]
set used_by_master [dict create]
set group_rows  {}
set centres     {}
set group_region [dict create]
set tie_count   0
set tie_fanout  0
set group_count [dict create]

dict for {group members} $groups {
  set before [llength $failures]
  set cells {}
  set ties {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[regexp "^${group}_tie_\\d+\$" [$inst getName]] && [[$inst getMaster] getName] eq $SPARE_TIE} {
      lappend ties $inst
    } else {
      lappend cells $inst
    }
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  lappend centres [list $group $centre_x $centre_y]

  # Region by mix
  set counts [dict create]
  foreach cell $cells {
    dict incr counts [[$cell getMaster] getName]
  }
  set region ""
  set mix none
  foreach {candidate settings} $SPARE_REGIONS {
    if {[same_counts $counts [dict get $SPARE_MIXES [dict get $settings mix]]]} {
      set region $candidate
      set mix [dict get $settings mix]
      break
    }
  }
  if {$region eq "" && [same_counts $counts [dict get $SPARE_MIXES $SPARE_CLUSTER]]} {
    set region $SPARE_CLUSTER
    set mix $SPARE_CLUSTER
  }
  if {$region eq ""} {
    set region [nearest_register_region $centre_x $centre_y]
    set expected [dict get $SPARE_MIXES [spare_region_value $region mix]]
    set differences {}
    foreach master [lsort -unique [concat [dict keys $expected] [dict keys $counts]]] {
      set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
      set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
      if {$have != $want} {
        lappend differences "$master $have of $want"
      }
    }
    fail mix "$group matches no mix, against the $region mix it holds [join $differences {, }]"
  }
  dict set group_region $group $region
  dict incr group_count [list $region $mix]
  foreach cell [concat $cells $ties] {
    set master [[$cell getMaster] getName]
    dict set by_master $master $region [expr {[dict exists $by_master $master $region] ?
                                             [dict get $by_master $master $region] + 1 : 1}]
  }

  # Ties
  set tie_nets [dict create]
  set fanout 0
  foreach tie $ties {
    incr tie_count
    if {![$tie isDoNotTouch]} {
      fail dont_touch "tie [$tie getName] is not dont_touch"
    }
    set net "NULL"
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      continue
    }
    dict set tie_nets [$net getName] $tie
    set loads [loads_of $net $tie]
    set fanout [expr {max($fanout, [llength $loads])}]
    foreach load $loads {
      if {![string match "${group}_*" $load] && ![dict exists $released [lindex [split $load /] 0]]} {
        fail ties "[$net getName] of the group's tie drives $load"
      }
    }
  }
  set tie_fanout [expr {max($tie_fanout, $fanout)}]

  # Pins of the spare cells
  set clocks {}
  foreach cell $cells {
    set name [$cell getName]
    set is_register [expr {[[$cell getMaster] getName] eq $SPARE_REGISTER}]
    if {$is_register && [$cell isDoNotTouch]} {
      fail dont_touch "spare register $name is dont_touch, which stops the tree builder"
    } elseif {!$is_register && ![$cell isDoNotTouch]} {
      fail dont_touch "$name ([[$cell getMaster] getName]) is not dont_touch"
    }
    if {[dict exists $used $name]} {
      dict incr used_by_master [list [[$cell getMaster] getName] $region]
      continue
    }
    foreach iterm [$cell getITerms] {
      set mterm [$iterm getMTerm]
      set pin   [$mterm getName]
      set net   [$iterm getNet]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL"} {
          continue
        }
        set loads [loads_of $net $cell]
        if {[llength $loads] > 0} {
          fail [expr {$is_register ? "scan" : "outputs"}] "$name/$pin drives [join [lrange $loads 0 3] {, }]"
        }
        continue
      }
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$is_register && $pin eq "CLK"} {
        set port [expr {$net eq "NULL" ? "" : [tree_clock $net]}]
        if {$port eq ""} {
          fail clock "$name/CLK has [net_source $net], not a tree leaf of $CORE_CLOCK or $FABRIC_CLOCK"
        } else {
          lappend clocks $port
        }
        continue
      }
      set tied [expr {$net ne "NULL" && [dict exists $tie_nets [$net getName]]
                      && [llength [drivers_of $net]] == 1 && [llength [$net getBTerms]] == 0}]
      if {!$tied} {
        fail [expr {$is_register && $pin eq "SCD" ? "scan" : "ties"}] \
          "$name/$pin has [net_source $net], not a tie of $group"
      }
    }
  }

  set result [lsort -unique [lmap failure [lrange $failures $before end] {lindex $failure 0}]]
  lappend group_rows [list $group $region $mix $centre_x $centre_y [llength $cells] [llength $ties] \
    $fanout [join [lsort -unique $clocks] ,] [expr {[llength $result] ? [join $result ,] : "ok"}]]
}

dict for {name flag} $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp "^${SPARE_PREFIX}g\\d+_" $name]} {
    fail used "$name, listed as used, is not a spare cell of the layout"
  }
}

# ----------------------------------------------------------------------------
# Distances
# ----------------------------------------------------------------------------
# A register counts only groups of its own region, whose mix it needs.
set reach [dict create]
foreach region [dict keys $SPARE_REGIONS] {
  dict set reach $region [list 0 0.0 {}]
}
foreach register $registers {
  lassign $register name region x y
  set best 1e18
  set nearest ""
  foreach centre $centres {
    lassign $centre group centre_x centre_y
    if {[dict get $group_region $group] ne $region} {
      continue
    }
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $group
    }
  }
  set distance [expr {$best / $dbu}]
  set bound [spare_region_value $region bound]
  lassign [dict get $reach $region] count largest over
  if {$distance > $bound} {
    lappend over [list $name $distance $nearest]
    fail distance [format "%s (%s) is %.1f um from %s, over %d um" $name $region $distance $nearest $bound]
  }
  dict set reach $region [list [incr count] [expr {max($largest, $distance)}] $over]
}

# ----------------------------------------------------------------------------
# Capacity by clock
# ----------------------------------------------------------------------------
# A spare counts for a clock where its origin lies within its master's
# reach on that clock of an anchor's origin.
set anchors [spare_anchors $anchor_registers]
dict for {clock members} $anchors {
  if {[llength $members] == 0} {
    fail eco "no $clock register matches [dict get $SPARE_ECO_ANCHORS $clock]"
  }
}

set within [dict create]
dict for {group members} $groups {
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {![dict exists $SPARE_ECO_NEEDS $master] || [dict exists $used [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set either 0
    dict for {clock members} $anchors {
      set near [expr {[llength $members] > 0
                      && [spare_anchor_distance $anchors $clock $x $y] / double($dbu) <= [spare_reach $master $clock]}]
      dict incr within [list $master $clock] $near
      set either [expr {$either || $near}]
    }
    dict incr within [list $master either] $either
  }
}

proc held {master key} {
  return [expr {[dict exists $::within [list $master $key]] ? [dict get $::within [list $master $key]] : 0}]
}

set eco_rows {}
dict for {master needs} $SPARE_ECO_NEEDS {
  set short {}
  foreach clock {clk hclk} {
    if {[held $master $clock] < [dict get $needs $clock]} {
      lappend short $clock
      fail eco "$master: [held $master $clock] within its $clock reach of the $clock anchors, [dict get $needs $clock] needed"
    }
  }
  if {[held $master either] < [spare_total_need $master]} {
    lappend short total
    fail eco "$master: [held $master either] within reach of either clock's anchors, [spare_total_need $master] needed in all"
  }
  lappend eco_rows [list $master [spare_reach $master clk] [dict get $needs clk] [held $master clk] \
    [spare_reach $master hclk] [dict get $needs hclk] [held $master hclk] [dict get $needs either] \
    [spare_total_need $master] [held $master either] [expr {[llength $short] ? "short [join $short ,]" : "ok"}]]
}

# Free places on the leaves near the anchors of their clocks
proc near_anchor {inst clocks} {
  lassign [$inst getLocation] x y
  foreach clock $clocks {
    if {[spare_anchor_distance $::anchors $clock $x $y] <= $::SPARE_ECO_ZONE * $::dbu} {
      return 1
    }
  }
  return 0
}

proc leaf_kind {inst net} {
  set name [$inst getName]
  foreach kind {core_reset fabric_reset scan_en} {
    if {[string match "tree_${kind}_l1_*" $name] || [string match "tree_${kind}_fabric_l1_*" $name]} {
      return $kind
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [[$iterm getInst] findITerm D] ne "NULL"} {
      return [tree_clock $net]
    }
  }
  return ""
}

set places [dict create]
foreach kind [dict keys $SPARE_ECO_PLACES] {
  dict set places $kind [list 0 0]
}
foreach inst [$block getInsts] {
  if {![is_tree_cell $inst]} {
    continue
  }
  set net [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set kind [leaf_kind $inst $net]
  if {![dict exists $places $kind] || ![near_anchor $inst [lindex [dict get $SPARE_ECO_PLACES $kind] 1]]} {
    continue
  }
  set loads [llength [loads_of $net $inst]]
  lassign [dict get $places $kind] leaves free
  dict set places $kind [list [incr leaves] [expr {$free + max(0, $MAX_FANOUT - $loads)}]]
}
# A spare register that already hangs on an ungated leaf of a clock, within
# its reach of that clock's anchors, takes no free place on that clock.
set seated [dict create]
foreach clock [dict keys $SPARE_ECO_ANCHORS] {
  dict set seated $clock 0
}
dict for {group members} $groups {
  foreach inst $members {
    if {[[$inst getMaster] getName] ne $SPARE_REGISTER || [dict exists $used [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set clock [tree_clock $net]
    if {![dict exists $seated $clock] || [llength [dict get $anchors $clock]] == 0} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[spare_anchor_distance $anchors $clock $x $y] / double($dbu) <= [spare_reach $SPARE_REGISTER $clock]} {
      dict incr seated $clock
    }
  }
}

set place_rows {}
foreach {kind settings} $SPARE_ECO_PLACES {
  lassign $settings needed clocks
  lassign [dict get $places $kind] leaves free
  if {[dict exists $seated $kind]} {
    set on_leaves [dict get $seated $kind]
    lappend place_rows [list $kind [join $clocks ,] $needed $leaves $on_leaves $free]
    if {$on_leaves + $free < $needed} {
      fail places "$kind: $on_leaves spare registers on $kind leaves within reach and $free free places on $leaves leaves within $SPARE_ECO_ZONE um of the $kind anchors, $needed needed"
    }
  } else {
    lappend place_rows [list $kind [join $clocks ,] $needed $leaves - $free]
    if {$free < $needed} {
      fail places "$kind: $free free places on $leaves leaves within $SPARE_ECO_ZONE um of the [join $clocks { and }] anchors, $needed needed"
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set regions [dict keys $SPARE_REGIONS]
set kinds   [concat $regions $SPARE_CLUSTER]

out "1. Spare cells by master and region"
out ""
out "Cells are counted in the groups of each region and in the capacity clusters, with the area"
out "of the master's LEF size."
out ""
out [format "%-20s %8s %8s %8s %8s %11s" master {*}$kinds total "area (um2)"]
set master_order {}
foreach master [concat {*}[lmap {mix cells} $SPARE_MIXES {dict keys $cells}] [lsort [dict keys $by_master]]] {
  if {$master ni $master_order && [dict exists $by_master $master]} {
    lappend master_order $master
  }
}
set total_cells 0
set total_area  0.0
foreach master $master_order {
  set row [list $master]
  set count 0
  foreach region $kinds {
    set here [expr {[dict exists $by_master $master $region] ? [dict get $by_master $master $region] : 0}]
    lappend row $here
    incr count $here
  }
  set cell [[ord::get_db] findMaster $master]
  set area [expr {$count * [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
  incr total_cells $count
  set total_area [expr {$total_area + $area}]
  out [format "%-20s %8d %8d %8d %8d %11.1f" {*}$row $count $area]
}
out [format "%-20s %8s %8s %8s %8d %11.1f" total "" "" "" $total_cells $total_area]
out ""
out "Groups are counted by region and by the mix they hold."
out ""
out [format "%-10s %-8s %6s" region mix groups]
foreach key [lsort [dict keys $group_count]] {
  out [format "%-10s %-8s %6d" {*}$key [dict get $group_count $key]]
}
out [format "%-10s %-8s %6d" total "" [dict size $groups]]
out ""
out [format "Tie cells of the spares: %d. Largest fanout of a spare tie net: %d (the sign-off command judges the limit)." \
  $tie_count $tie_fanout]
out ""

out "2. Groups"
out ""
out "A group's region is the region whose mix its cells match exactly, and a group with the"
out "cluster's mix is a capacity cluster. A group that matches no mix takes the region of the"
out "functional register nearest its centre, and fails. The centre is the mean of the cells'"
out "origins, and the fanout is that of the group's largest tie net. A result other than ok names"
out "the checks that failed."
out ""
out [format "%-11s %-8s %-7s %9s %9s %6s %5s %7s %-10s %s" group region mix "x (um)" "y (um)" \
  cells ties fanout clock result]
foreach row $group_rows {
  lassign $row group region mix x y cells ties fanout clocks result
  out [format "%-11s %-8s %-7s %9.1f %9.1f %6d %5d %7d %-10s %s" $group $region $mix \
    [expr {$x / $dbu}] [expr {$y / $dbu}] $cells $ties $fanout [expr {$clocks eq "" ? "-" : $clocks}] $result]
}
out ""

out "3. Distance from each functional register to the nearest group centre of its region"
out ""
out "Distances are Manhattan, from the register's origin, in um."
out ""
out [format "%-10s %9s %12s %9s %10s" region registers "largest" bound "over bound"]
foreach region $regions {
  lassign [dict get $reach $region] count largest over
  out [format "%-10s %9d %12.1f %9d %10d" $region $count $largest [spare_region_value $region bound] [llength $over]]
}
foreach region $regions {
  set over [lindex [dict get $reach $region] 2]
  if {[llength $over] == 0} {
    continue
  }
  out ""
  out "Registers of the $region region over the bound, furthest first (up to 10):"
  out ""
  out [format "%9s  %-11s %s" "distance" group register]
  foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    lassign $entry name distance nearest
    out [format "%9.1f  %-11s %s" $distance $nearest $name]
  }
}
out ""

out "4. Capacity by clock for a change like release 1.2's"
out ""
if {[dict size $used] > 0} {
  out "Spares used by the change are not counted as available."
  out ""
}
out "Anchors: [join [lmap {clock members} $anchors {format "%d registers of %s on %s" [llength $members] [join [dict get $SPARE_ECO_ANCHORS $clock] {, }] $clock}] {; }]."
out "A spare counts for a clock where the Manhattan distance from an anchor's origin to its own"
out "origin is at most its reach (um): its master's wire budget on that clock over the metal-only"
out "stage's route factor of [spare_route_factor], and at most the zone of $SPARE_ECO_ZONE um. A spare serves one need,"
out "so the spares within reach of either clock must hold all needs together. The result names"
out "the counts that are short."
out ""
out "Wire budget: [file normalize $BUDGET_FILE]"
out ""
out [format "%-20s   %-20s   %-20s   %-6s   %-13s" "" "clk" "hclk" "either" "all"]
out [format "%-20s %6s %6s %6s   %6s %6s %6s   %6s   %6s %6s   %s" master reach need within reach need within \
  need need within result]
foreach row $eco_rows {
  out [format "%-20s %6.1f %6d %6d   %6.1f %6d %6d   %6d   %6d %6d   %s" {*}$row]
}
out ""
out "Free places on leaves whose driver lies within $SPARE_ECO_ZONE um of an anchor of the clocks given:"
out "ungated clock leaves of each domain and the leaves of the reset and scan_en trees. On a clock's"
out "leaves, the spare registers already on an ungated leaf of that clock within their reach of its"
out "anchors (on leaf) need no free place, so they and the free places together must hold the need."
out ""
out [format "%-14s %-9s %7s %7s %8s %12s" leaves anchors needed count "on leaf" "free places"]
foreach row $place_rows {
  out [format "%-14s %-9s %7d %7d %8s %12d" {*}$row]
}
out ""

if {[dict size $used] > 0} {
  out "5. Spares used by the change and left, by master and region"
  out ""
  out [format "%-22s[string repeat { %12s} [expr {2 * [llength $kinds]}]]" master \
    {*}[concat {*}[lmap kind $kinds {list "used $kind" "left $kind"}]]]
  foreach master $master_order {
    set row [list $master]
    foreach region $kinds {
      set total [expr {[dict exists $by_master $master $region] ? [dict get $by_master $master $region] : 0}]
      set taken [expr {[dict exists $used_by_master [list $master $region]] ? [dict get $used_by_master [list $master $region]] : 0}]
      lappend row $taken [expr {$total - $taken}]
    }
    out [format "%-22s[string repeat { %12d} [expr {2 * [llength $kinds]}]]" {*}$row]
  }
  out ""
}

finish
