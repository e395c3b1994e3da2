# ============================================================================
# spares.tcl : spare cells for metal-only changes
# ============================================================================
# Spare inputs are tied low through tie cells shared within the group, at
# most eight pins each, and outputs stay open. Gates, buffers, delay cells
# and ties are dont_touch and the spare registers are not, as the plan sets
# (Specification, section 15.5). Each spare register takes the ungated clock
# of the nearest functional register's domain, so that the tree gives it a
# leaf, and stays out of the scan chains.

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]
load_stage 5_trees

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Functional registers and their regions
# ----------------------------------------------------------------------------
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}]
}

set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lassign [$inst getLocation] x y
    lappend registers [list [$inst getName] [spare_region_of [$inst getName]] $x $y [spare_clock_root $inst]]
  }
}
puts "functional registers: [llength $registers]"

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set sites {}
foreach region [dict keys $SPARE_REGIONS] {
  set pitch [expr {[spare_region_value $region pitch] * $dbu}]
  set squares [dict create]
  foreach register $registers {
    lassign $register name register_region x y
    if {$register_region eq $region} {
      dict lappend squares "[expr {$x / $pitch}],[expr {$y / $pitch}]" [list $x $y]
    }
  }
  foreach key [lsort [dict keys $squares]] {
    set points [dict get $squares $key]
    lappend sites [list $region [median [lmap p $points {lindex $p 0}]] [median [lmap p $points {lindex $p 1}]]]
  }
}
set grid_sites [llength $sites]

# Every register within its region's bound, less the margin, of a site of
# its own region, whose mix it needs
proc nearest_site {x y {region ""}} {
  set best 1e12
  foreach site $::sites {
    if {$region ne "" && [lindex $site 0] ne $region} {
      continue
    }
    set distance [expr {abs([lindex $site 1] - $x) + abs([lindex $site 2] - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

foreach register [lsort -integer -index 3 [lsort -integer -index 2 $registers]] {
  lassign $register name region x y
  set reach [expr {([spare_region_value $region bound] - $SPARE_PLACE_MARGIN) * $dbu}]
  if {[nearest_site $x $y $region] > $reach} {
    lappend sites [list $region $x $y]
  }
}
set bound_sites [expr {[llength $sites] - $grid_sites}]

# ----------------------------------------------------------------------------
# Capacity by clock
# ----------------------------------------------------------------------------
# While the spares planned within reach of the anchors of each clock, less
# the margin, cannot hold the needs of section 15.4, a cluster goes to the
# anchor register where it supplies the most, and a full group where a
# cluster supplies nothing.
set report_dir $BUILD_DIR/reports
file mkdir $report_dir

# Wire budget of the product's fastest grade
exec [setting_from_env PYTHON_EXE python3] [file join $REPO_DIR scripts spare_budget.py] [lindex $LIB_SLOW 0] \
  $report_dir/5_spares_budget.tcl {*}[dict get $SPARE_BUDGET_CLOCK $PRODUCT] > $report_dir/5_spares_budget.txt 2>@ stderr
source $report_dir/5_spares_budget.tcl

set anchors [spare_anchors [lmap register $registers {lreplace $register 1 1}]]
dict for {clock members} $anchors {
  if {[llength $members] == 0} {
    error "no $clock register matches [dict get $SPARE_ECO_ANCHORS $clock]"
  }
}

set planned_reach [dict create]
dict for {master needs} $SPARE_ECO_NEEDS {
  foreach clock [dict keys $anchors] {
    dict set planned_reach $master $clock [expr {([spare_reach $master $clock] - $SPARE_CAPACITY_MARGIN) * $dbu}]
  }
}

proc site_mix {region} {
  if {$region eq $::SPARE_CLUSTER} {
    return $::SPARE_CLUSTER
  }
  return [spare_region_value $region mix]
}

# Spares of a mix at a point within reach of each clock and of either
proc planned_within {mix x y} {
  set distance [dict create]
  foreach clock [dict keys $::anchors] {
    dict set distance $clock [spare_anchor_distance $::anchors $clock $x $y]
  }
  set within [dict create]
  foreach {master count} [dict get $::SPARE_MIXES $mix] {
    if {![dict exists $::planned_reach $master]} {
      continue
    }
    set either 0
    foreach clock [dict keys $::anchors] {
      set near [expr {[dict get $distance $clock] <= [dict get $::planned_reach $master $clock]}]
      dict set within $master $clock [expr {$near ? $count : 0}]
      set either [expr {$either || $near}]
    }
    dict set within $master either [expr {$either ? $count : 0}]
  }
  return $within
}

proc add_within {total part} {
  dict for {master counts} $part {
    dict for {key count} $counts {
      dict set total $master $key [expr {([dict exists $total $master $key] ? [dict get $total $master $key] : 0) + $count}]
    }
  }
  return $total
}

proc missing_total {within} {
  return [tcl::mathop::+ 0 {*}[dict values [spare_capacity_missing $within]]]
}

set held [dict create]
foreach site $sites {
  lassign $site region x y
  set held [add_within $held [planned_within [site_mix $region] $x $y]]
}

# Of two places that supply as much, one away from the groups already
# added, so that the clusters do not pile up, and then the one among more
# anchors of its clock, so that legalization keeps the spares near one of
# them.
set crowd [dict create]
dict for {clock members} $anchors {
  foreach anchor $members {
    lassign $anchor name x y
    set count 0
    foreach other $members {
      if {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y) <= 2 * $SPARE_CAPACITY_MARGIN * $dbu} {
        incr count
      }
    }
    dict set crowd $name $count
  }
}

proc ranks_above {first second} {
  foreach a $first b $second {
    if {$a != $b} {
      return [expr {$a > $b}]
    }
  }
  return 0
}

proc apart {x y} {
  foreach added $::capacity_sites {
    if {abs([lindex $added 2] - $x) + abs([lindex $added 3] - $y) <= 2 * $::SPARE_CAPACITY_MARGIN * $::dbu} {
      return 0
    }
  }
  return 1
}

set capacity_sites {}
while {[set missing [missing_total $held]] > 0} {
  if {[llength $capacity_sites] >= 20} {
    error "20 added groups leave the spares near the anchors short of [spare_capacity_missing $held]"
  }
  set best {}
  foreach {region mix} [list $SPARE_CLUSTER $SPARE_CLUSTER control [spare_region_value control mix]] {
    dict for {clock members} $anchors {
      foreach anchor $members {
        lassign $anchor name x y
        set gain [expr {$missing - [missing_total [add_within $held [planned_within $mix $x $y]]]}]
        set rank [list $gain [apart $x $y] [dict get $crowd $name]]
        if {$gain > 0 && ($best eq "" || [ranks_above $rank [lindex $best 0]])} {
          set best [list $rank $region $name $x $y]
        }
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "no group near the anchors supplies what they lack: [spare_capacity_missing $held]"
  }
  lassign $best rank region name x y
  lappend sites [list $region $x $y]
  lappend capacity_sites [list $region $name $x $y]
  set held [add_within $held [planned_within [site_mix $region] $x $y]]
}
puts "spare groups: $grid_sites on the grids, $bound_sites added for the bounds, [llength $capacity_sites] for the capacity"

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# The clock of a spare register is the domain of the nearest functional
# register.
proc nearest_clock {x y} {
  set best 1e12
  set clock ""
  foreach register $::registers {
    set distance [expr {abs([lindex $register 2] - $x) + abs([lindex $register 3] - $y)}]
    if {$distance < $best} {
      set best $distance
      set clock [lindex $register 4]
    }
  }
  return $clock
}

proc make_cell {name master x y} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot create $name of $master"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

set report [open $report_dir/5_spares.rpt w]
puts $report "Spare groups of $DESIGN, written by flow/spares.tcl"
puts $report ""
puts $report [format "%-10s %-8s %-6s %9s %9s %6s %6s" group region mix x y cells ties]

set totals [dict create]
set index 0
foreach site $sites {
  lassign $site region x y
  set mix [site_mix $region]
  set group [format "spare_g%03d" $index]
  set clock [nearest_clock $x $y]
  set inputs {}
  set untouchable {}
  set cells 0
  foreach {master count} [dict get $SPARE_MIXES $mix] {
    for {set i 0} {$i < $count} {incr i} {
      set kind [regsub {^sg13g2_} $master ""]
      set cell [make_cell "${group}_${kind}_$i" $master $x $y]
      foreach iterm [$cell getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$master eq $SPARE_REGISTER && [$mterm getName] eq "CLK"} {
          $iterm connect [[$block findBTerm $clock] getNet]
        } else {
          lappend inputs $iterm
        }
      }
      if {$master ne $SPARE_REGISTER} {
        lappend untouchable $cell
      }
      dict incr totals $master
      incr cells
    }
  }
  # Shared ties, eight inputs each
  set ties 0
  for {set first 0} {$first < [llength $inputs]} {incr first $MAX_FANOUT} {
    set tie [make_cell "${group}_tie_$ties" $SPARE_TIE $x $y]
    set net [odb::dbNet_create $block "${group}_tie_${ties}_net"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $MAX_FANOUT - 1}]] {
      $iterm connect $net
    }
    lappend untouchable $tie
    dict incr totals $SPARE_TIE
    incr ties
  }
  # A dont_touch cell or net takes no new connection, so the marks come last.
  foreach cell $untouchable {
    $cell setDoNotTouch 1
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  puts $report [format "%-10s %-8s %-6s %9.1f %9.1f %6d %6d" $group $region $mix \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $cells $ties]
  incr index
}

puts $report ""
puts $report "Capacity planned at the sites, each spare [format %.0f $SPARE_CAPACITY_MARGIN] um inside its reach"
if {[llength $capacity_sites] > 0} {
  puts $report "Added for the capacity: [join [lmap added $capacity_sites {string map {\\ {}} [join [lrange $added 0 1] { at }]}] {, }]"
}
puts $report ""
puts $report [format "%-22s %9s %6s %9s %6s %9s %6s" master "clk need" held "hclk need" held "all need" held]
dict for {master needs} $SPARE_ECO_NEEDS {
  set counts [expr {[dict exists $held $master] ? [dict get $held $master] : {clk 0 hclk 0 either 0}}]
  puts $report [format "%-22s %9d %6d %9d %6d %9d %6d" $master [dict get $needs clk] [dict get $counts clk] \
    [dict get $needs hclk] [dict get $counts hclk] [spare_total_need $master] [dict get $counts either]]
}

puts $report ""
set area 0.0
dict for {master count} $totals {
  set m [[ord::get_db] findMaster $master]
  set cell_area [expr {[$m getWidth] * [$m getHeight] / double($dbu * $dbu)}]
  set area [expr {$area + $count * $cell_area}]
  puts $report [format "%-18s %6d %10.1f um2" $master $count [expr {$count * $cell_area}]]
}
puts $report [format "%-18s %6d %10.1f um2" total [tcl::mathop::+ {*}[dict values $totals]] $area]
close $report
puts [format "spare cells: %d groups, %.0f um2" [llength $sites] $area]

save_stage 5_spares
