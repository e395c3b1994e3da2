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

proc clock_root {inst} {
  global CLOCK_GATE_MASTER
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [expr {[[$driver getMaster] getName] eq $CLOCK_GATE_MASTER ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  error "no clock port reaches [$inst getName]"
}

set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lassign [$inst getLocation] x y
    lappend registers [list [$inst getName] [spare_region_of [$inst getName]] $x $y [clock_root $inst]]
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

# Capacity near the register slave and the crossings: while the groups
# within the radius, less the margin, hold fewer cells of some master than
# the patch of section 15.4 takes, a full group goes to the anchor register
# furthest from every group.
set anchors {}
foreach register $registers {
  foreach pattern $SPARE_ECO_ANCHORS {
    if {[string match $pattern [lindex $register 0]]} {
      lappend anchors $register
      break
    }
  }
}
if {[llength $anchors] == 0} {
  error "no register matches $SPARE_ECO_ANCHORS"
}

proc capacity_short {} {
  set radius [expr {($::SPARE_ECO_RADIUS - $::SPARE_PLACE_MARGIN) * $::dbu}]
  set held [dict create]
  foreach site $::sites {
    lassign $site region x y
    foreach anchor $::anchors {
      if {abs([lindex $anchor 2] - $x) + abs([lindex $anchor 3] - $y) <= $radius} {
        foreach {master count} [dict get $::SPARE_MIXES [spare_region_value $region mix]] {
          dict incr held $master $count
        }
        break
      }
    }
  }
  set short {}
  foreach {master needed} $::SPARE_ECO_PATCH {
    if {![dict exists $held $master] || [dict get $held $master] < $needed} {
      lappend short $master
    }
  }
  return $short
}

set capacity_sites 0
while {[llength [capacity_short]] > 0} {
  set furthest {}
  foreach anchor $anchors {
    set distance [nearest_site [lindex $anchor 2] [lindex $anchor 3]]
    if {$furthest eq "" || $distance > [lindex $furthest 0]} {
      set furthest [list $distance {*}[lrange $anchor 2 3]]
    }
  }
  if {[lindex $furthest 0] == 0 || $capacity_sites >= 20} {
    error "the spares near $SPARE_ECO_ANCHORS cannot hold the patch: short of [capacity_short]"
  }
  lappend sites [list control {*}[lrange $furthest 1 2]]
  incr capacity_sites
}
puts "spare groups: $grid_sites on the grids, $bound_sites added for the bounds, $capacity_sites for the capacity"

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

set report_dir $BUILD_DIR/reports
file mkdir $report_dir
set report [open $report_dir/5_spares.rpt w]
puts $report "Spare groups of $DESIGN, written by flow/spares.tcl"
puts $report ""
puts $report [format "%-10s %-8s %-6s %9s %9s %6s %6s" group region mix x y cells ties]

set totals [dict create]
set index 0
foreach site $sites {
  lassign $site region x y
  set mix [spare_region_value $region mix]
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
