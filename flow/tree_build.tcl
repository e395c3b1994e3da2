# ============================================================================
# tree_build.tcl : procedures of the planned buffer trees
# ============================================================================
# Sourced by the trees stage, which builds the trees of scan_en and the
# resets, and by the clock-tree stage, which builds the scan_en branch of
# the clock gates again once the tree builder has moved the gates
# (Specification, section 16).

# Buffers from the smallest up, with Liberty's max_capacitance of each in
# fF. A buffer takes a cluster whose wire and pin load is at most the
# tree's share of that limit, which keeps the edges near the aim of the
# clock tree.
set TREE_BUFFERS   {sg13g2_buf_1 300 sg13g2_buf_2 600 sg13g2_buf_4 1200 sg13g2_buf_8 2400 sg13g2_buf_16 4800}
set TREE_ROOT      sg13g2_buf_16
# Wire capacitance of the platform's RC setting for signals, fF per um, an
# input pin of a sink (the scan registers' SCE and RESET_B and the buffers'
# A take 2 to 3.5 fF), and the Steiner length of a cluster of up to nine
# pins over its half-perimeter
set WIRE_CAP_FF_UM 0.173
set PIN_CAP_FF     3.5
set STEINER_FACTOR 1.7

proc tree_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tree_output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc tree_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Point of a net's driver, or of its port
proc tree_root_point {net} {
  set driver [tree_net_driver $net]
  if {$driver ne "NULL"} {
    return [tree_point $driver]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Clustering
# ----------------------------------------------------------------------------
# An item is {iterm x y}. The items are cut in two along the longer side of
# their spread, in proportion to the clusters that each half takes, until
# each part holds at most MAX_FANOUT items. The count of clusters is the
# least that the fanout allows.
proc tree_bisect {items clusters {size 0}} {
  if {$size == 0} {
    set size $::MAX_FANOUT
  }
  if {$clusters <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$wide >= $tall ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set count [llength $sorted]
  set first_clusters [expr {$clusters / 2}]
  set second_clusters [expr {$clusters - $first_clusters}]
  set first [expr {round(double($count) * $first_clusters / $clusters)}]
  set first [expr {min($first, $size * $first_clusters)}]
  set first [expr {max($first, $count - $size * $second_clusters)}]
  return [concat \
    [tree_bisect [lrange $sorted 0 [expr {$first - 1}]] $first_clusters $size] \
    [tree_bisect [lrange $sorted $first end] $second_clusters $size]]
}

# ----------------------------------------------------------------------------
# Channel zones
# ----------------------------------------------------------------------------
# A cluster that straddles an SRAM winds round it through the channels'
# mouths. In the derivative's first placement a scan_en leaf in the lower
# row channel also reached the upper channel and the packed-line SRAMs, took
# 0.70 pF and missed setup by 0.21 ns. Where TREE_CHANNEL_ZONES is set, the
# pins of each channel are therefore clustered apart from all others until
# the channel's branch is down to one buffer, which then joins the rest.

# Channel boxes {x0 y0 x1 y1} in database units: the gap between an SRAM
# and the nearest SRAM below it that it overlaps in x
proc tree_channels {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set channels {}
  foreach upper $boxes {
    lassign $upper ux0 uy0 ux1 uy1
    set nearest {}
    foreach lower $boxes {
      lassign $lower lx0 ly0 lx1 ly1
      if {$ly1 > $uy0 || min($ux1, $lx1) <= max($ux0, $lx0)} {
        continue
      }
      if {$nearest eq "" || $ly1 > [lindex $nearest 3]} {
        set nearest $lower
      }
    }
    if {$nearest ne ""} {
      lassign $nearest lx0 ly0 lx1 ly1
      lappend channels [list [expr {max($ux0, $lx0)}] $ly1 [expr {min($ux1, $lx1)}] $uy0]
    }
  }
  return $channels
}

proc tree_zone {channels x y} {
  set index 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return open
}

# Load of a cluster driven from its centre, in fF
proc tree_cluster_load {items x y} {
  set xs [concat $x [lmap item $items {lindex $item 1}]]
  set ys [concat $y [lmap item $items {lindex $item 2}]]
  set half_perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])
                           / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {$half_perimeter * $::STEINER_FACTOR * $::WIRE_CAP_FF_UM + [llength $items] * $::PIN_CAP_FF}]
}

proc tree_buffer_for {load share} {
  foreach {master limit} $::TREE_BUFFERS {
    if {$load <= $limit * $share} {
      return $master
    }
  }
  return [lindex $::TREE_BUFFERS end-1]
}

proc tree_cell {name master x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  return $cell
}

proc tree_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Marks every tree cell whose name matches PATTERN, and the net it drives,
# dont_touch (FLAG 1), or frees them (FLAG 0). A marked net takes no new
# connection, so a tree is freed before it is built again.
proc tree_mark {pattern flag} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch $flag
    set net [tree_output_of $inst]
    if {$net ne "NULL"} {
      $net setDoNotTouch $flag
    }
    incr count
  }
  return $count
}

# ----------------------------------------------------------------------------
# Tree building
# ----------------------------------------------------------------------------
# Builds a tree named NAME over the input pins PINS and hangs its top on the
# net ROOT, with at most MAX_FANOUT loads each. The leaves take at most
# LEAF loads, so that a metal-only change finds a free place on the leaf
# beside it, and at most TOP buffers hang on ROOT. Returns the count of
# buffers on each level.
proc tree_build {name pins root share {leaf 0} {top 0}} {
  if {$leaf == 0} {
    set leaf $::MAX_FANOUT
  }
  if {$top == 0} {
    set top $::MAX_FANOUT
  }
  set channels {}
  if {$::TREE_CHANNEL_ZONES} {
    set channels [tree_channels]
  }
  set items {}
  foreach iterm $pins {
    lassign [tree_point $iterm] x y
    lappend items [list $iterm $x $y [tree_zone $channels $x $y]]
  }
  set levels {}
  set level 1
  while {[llength $items] > $top} {
    set size [expr {$level == 1 ? $leaf : $::MAX_FANOUT}]
    set zones [dict create open {}]
    foreach item $items {
      dict lappend zones [lindex $item 3] $item
    }
    dict for {zone members} $zones {
      if {$zone ne "open" && [llength $members] == 1} {
        dict lappend zones open [lreplace [lindex $members 0] 3 3 open]
        dict unset zones $zone
      }
    }
    set next {}
    set index 0
    dict for {zone members} $zones {
      if {[llength $members] == 0} {
        continue
      }
      set clusters [expr {([llength $members] + $size - 1) / $size}]
      foreach cluster [tree_bisect $members $clusters $size] {
        set x 0
        set y 0
        foreach item $cluster {
          incr x [lindex $item 1]
          incr y [lindex $item 2]
        }
        set x [expr {$x / [llength $cluster]}]
        set y [expr {$y / [llength $cluster]}]
        set master [tree_buffer_for [tree_cluster_load $cluster $x $y] $share]
        set cell_name "tree_${name}_l${level}_$index"
        set buffer [tree_cell $cell_name $master $x $y]
        set out_net [tree_net "${cell_name}_net"]
        [$buffer findITerm X] connect $out_net
        foreach item $cluster {
          set iterm [lindex $item 0]
          if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
          }
          $iterm connect $out_net
        }
        lappend next [list [$buffer findITerm A] $x $y $zone]
        incr index
      }
    }
    lappend levels [llength $next]
    set items $next
    incr level
  }
  foreach item $items {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne $root} {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $root
    }
  }
  return $levels
}

# A root buffer beside the net's driver takes over all its loads, so that
# the long wires to the top of the tree hang on a strong cell and the port
# buffer or driver sees one short load. Returns the new net.
proc tree_root_buffer {name net} {
  lassign [tree_root_point $net] x y
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {20 * [$block getDbUnitsPerMicron]}]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set cell [tree_cell "tree_${name}_root" $::TREE_ROOT $x $y]
  set out_net [tree_net "tree_${name}_root_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out_net
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out_net
  return $out_net
}

# Removes a tree's buffers and nets below ROOT and hangs their loads on
# ROOT again. Returns the loads.
proc tree_remove {name root} {
  set block [ord::get_db_block]
  set loads {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match "tree_${name}_l*" [$inst getName]]} {
      lappend cells $inst
    }
  }
  set removed [dict create]
  foreach cell $cells {
    dict set removed [$cell getName] 1
  }
  foreach cell $cells {
    set out_net [tree_output_of $cell]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {![dict exists $removed [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
  }
  foreach cell $cells {
    set out_net [tree_output_of $cell]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out_net
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $root
  }
  return $loads
}

# The least count of buffers that keeps every driver of N loads at the
# fanout limit F or under: each buffer adds F - 1 places, so it is
# ceil((N - F) / (F - 1)).
proc tree_minimum {loads} {
  if {$loads <= $::MAX_FANOUT} {
    return 0
  }
  return [expr {($loads - $::MAX_FANOUT + $::MAX_FANOUT - 2) / ($::MAX_FANOUT - 1)}]
}

# ----------------------------------------------------------------------------
# Long nets of the reset trees
# ----------------------------------------------------------------------------
# The layout tool's repairs estimate the crosstalk on the nets that lead to
# reset pins, and on the planned reset trees that estimate goes by the
# length of the wire against the strength of its driver: the 22 nets that
# it found at risk in the placement of commit 26056e2 were those with the
# most wire, 680 to 3,400 um, on sg13g2_buf_4 to sg13g2_buf_16. The top
# levels span the die, and clusters that straddle an SRAM wind round it
# through a channel's mouth. The long nets of these trees therefore take a
# strong driver and the low-resistance upper layers, and those still too
# long are cut by repeaters along the way that their wire takes round the
# SRAMs, which a grid over the core traces.

# Pitch of that grid in um: it resolves the channels between the SRAMs (91
# to 99 um) and keeps the core to some 10,000 cells.
set TREE_GRID_UM 20

# The grid: {x0 y0 pitch columns rows} in database units, cells numbered row
# by row, and the cells whose centre lies in a block or a hard blockage,
# where no signal layer passes. The derivative also takes out the cells off
# the rows: the 4 um gap between the two SRAMs of a pair has none, and
# repeaters put there were legalized up to 194 um away. thebe_fbc keeps its
# trees of release 4.1, since in a trial the change took its cell area over
# the goal.
set TREE_GRID_ROWS_ONLY [by_product {fhd 0 qhd 1}]
proc tree_grid_init {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set pitch [expr {round($::TREE_GRID_UM * [$block getDbUnitsPerMicron])}]
  set x0    [$core xMin]
  set y0    [$core yMin]
  set cols  [expr {([$core xMax] - $x0) / $pitch + 1}]
  set rows  [expr {([$core yMax] - $y0) / $pitch + 1}]
  set ::tree_grid [list $x0 $y0 $pitch $cols $rows]
  array unset ::tree_blocked
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  array unset on_row
  foreach row [$block getRows] {
    set box [$row getBBox]
    set c0 [expr {max(0, int(ceil(([$box xMin] - $x0 - $pitch / 2.0) / $pitch)))}]
    set c1 [expr {min($cols - 1, int(floor(([$box xMax] - $x0 - $pitch / 2.0) / $pitch)))}]
    set r0 [expr {max(0, int(ceil(([$box yMin] - $y0 - $pitch / 2.0) / $pitch)))}]
    set r1 [expr {min($rows - 1, int(ceil(([$box yMax] - $y0 - $pitch / 2.0) / $pitch)) - 1)}]
    for {set r $r0} {$r <= $r1} {incr r} {
      for {set c $c0} {$c <= $c1} {incr c} {
        set on_row([expr {$r * $cols + $c}]) 1
      }
    }
  }
  for {set cell 0} {$::TREE_GRID_ROWS_ONLY && $cell < $rows * $cols} {incr cell} {
    if {![info exists on_row($cell)]} {
      set ::tree_blocked($cell) 1
    }
  }
  foreach box $boxes {
    set c0 [expr {max(0, int(ceil(([$box xMin] - $x0 - $pitch / 2.0) / $pitch)))}]
    set c1 [expr {min($cols - 1, int(floor(([$box xMax] - $x0 - $pitch / 2.0) / $pitch)))}]
    set r0 [expr {max(0, int(ceil(([$box yMin] - $y0 - $pitch / 2.0) / $pitch)))}]
    set r1 [expr {min($rows - 1, int(floor(([$box yMax] - $y0 - $pitch / 2.0) / $pitch)))}]
    for {set r $r0} {$r <= $r1} {incr r} {
      for {set c $c0} {$c <= $c1} {incr c} {
        set ::tree_blocked([expr {$r * $cols + $c}]) 1
      }
    }
  }
}

# The free cell nearest to a point
proc tree_grid_cell {x y} {
  lassign $::tree_grid x0 y0 pitch cols rows
  set c [expr {min($cols - 1, max(0, ($x - $x0) / $pitch))}]
  set r [expr {min($rows - 1, max(0, ($y - $y0) / $pitch))}]
  for {set d 0} {$d < max($cols, $rows)} {incr d} {
    set best -1
    for {set dr -$d} {$dr <= $d} {incr dr} {
      for {set dc -$d} {$dc <= $d} {incr dc} {
        set cc [expr {$c + $dc}]
        set rr [expr {$r + $dr}]
        if {max(abs($dr), abs($dc)) != $d || $cc < 0 || $cc >= $cols || $rr < 0 || $rr >= $rows} {
          continue
        }
        set cell [expr {$rr * $cols + $cc}]
        if {![info exists ::tree_blocked($cell)] && ($best < 0 || abs($dr) + abs($dc) < $near)} {
          set best $cell
          set near [expr {abs($dr) + abs($dc)}]
        }
      }
    }
    if {$best >= 0} {
      return $best
    }
  }
  error "no free cell in the grid of the trees"
}

proc tree_grid_point {cell} {
  lassign $::tree_grid x0 y0 pitch cols rows
  return [list [expr {$x0 + ($cell % $cols) * $pitch + $pitch / 2}] \
               [expr {$y0 + ($cell / $cols) * $pitch + $pitch / 2}]]
}

# Shortest ways over the free cells from SOURCE until every cell of TARGETS
# is reached, into the caller's arrays PARENT and DIST. Returns 1 if all
# were reached.
proc tree_grid_search {source targets parent_name dist_name} {
  upvar $parent_name parent $dist_name dist
  lassign $::tree_grid x0 y0 pitch cols rows
  set left [dict create]
  foreach target $targets {
    dict set left $target 1
  }
  set parent($source) -1
  set dist($source) 0
  dict unset left $source
  set queue [list $source]
  set head 0
  while {$head < [llength $queue] && [dict size $left] > 0} {
    set cell [lindex $queue $head]
    incr head
    set c [expr {$cell % $cols}]
    set next {}
    if {$c > 0} { lappend next [expr {$cell - 1}] }
    if {$c < $cols - 1} { lappend next [expr {$cell + 1}] }
    if {$cell >= $cols} { lappend next [expr {$cell - $cols}] }
    if {$cell < ($rows - 1) * $cols} { lappend next [expr {$cell + $cols}] }
    foreach other $next {
      if {[info exists parent($other)] || [info exists ::tree_blocked($other)]} {
        continue
      }
      set parent($other) $cell
      set dist($other) [expr {$dist($cell) + 1}]
      lappend queue $other
      dict unset left $other
    }
  }
  return [expr {[dict size $left] == 0}]
}

# Wire of a net by the placement estimate, in um
proc tree_net_wire {net} {
  set sta_net [sta::find_net [$net getName]]
  set scene   [sta::cmd_scene]
  return [expr {([$sta_net capacitance $scene max] - [$sta_net pin_capacitance $scene max])
                * 1e15 / $::WIRE_CAP_FF_UM}]
}

# Cuts the net of tree cell DRIVER, whose estimated wire is WIRE um, into
# parts of at most LIMIT um, with repeaters of MASTER. The loads are joined
# to the driver by the shortest ways over the grid, whose lengths are scaled
# to the estimate's. Going up from the far ends, where the wire below a cell
# passes the limit, the longest branches below it get a repeater there. A
# driver on a block first moves to the nearest free cell. Returns the
# repeaters.
proc tree_repeat_net {driver wire limit master} {
  set block [ord::get_db_block]
  set net [tree_output_of $driver]
  lassign [tree_point [tree_net_driver $net]] x y
  set source [tree_grid_cell $x $y]
  lassign [tree_grid_point $source] sx sy
  lassign $::tree_grid x0 y0 pitch
  if {abs($sx - $x) > $pitch || abs($sy - $y) > $pitch} {
    $driver setLocation $sx $sy
  }
  array set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads([tree_grid_cell {*}[tree_point $iterm]]) $iterm
    }
  }
  if {![tree_grid_search $source [array names loads] parent dist]} {
    return {}
  }
  # The ways to the loads, as a tree of cells, far ends first
  set nodes [list [list 0 $source]]
  set in($source) 1
  foreach cell [array names loads] {
    while {![info exists in($cell)]} {
      set in($cell) 1
      lappend nodes [list $dist($cell) $cell]
      lappend below($parent($cell)) $cell
      set cell $parent($cell)
    }
  }
  set nodes [lmap node [lsort -integer -decreasing -index 0 $nodes] {lindex $node 1}]
  # Wire below each cell in grid um, whole and then cut
  foreach pass {whole cut} {
    array unset cut
    array unset length
    set bar [expr {$pass eq "whole" ? 1e30 : $limit / $scale}]
    foreach cell $nodes {
      set branches {}
      set total 0.0
      if {[info exists below($cell)]} {
        foreach other $below($cell) {
          lappend branches [list [expr {$::TREE_GRID_UM + $length($other)}] $other]
          set total [expr {$total + $::TREE_GRID_UM + $length($other)}]
        }
      }
      foreach branch [lsort -real -decreasing -index 0 $branches] {
        if {$total > $bar} {
          set other [lindex $branch 1]
          set total [expr {$total - $length($other)}]
          set cut($other) 1
        }
      }
      set length($cell) $total
    }
    if {$pass eq "whole"} {
      set scale [expr {$wire / max($length($source), $::TREE_GRID_UM)}]
    }
  }
  # Nets from the driver out
  set repeaters {}
  set net_of($source) $net
  foreach cell [lreverse $nodes] {
    if {$cell != $source} {
      set net_of($cell) $net_of($parent($cell))
      if {[info exists cut($cell)]} {
        set index 0
        while {[$block findInst "[$driver getName]_r$index"] ne "NULL"} {
          incr index
        }
        set name "[$driver getName]_r$index"
        set repeater [tree_cell $name $master {*}[tree_grid_point $cell]]
        set out_net [tree_net "${name}_net"]
        [$repeater findITerm A] connect $net_of($cell)
        [$repeater findITerm X] connect $out_net
        set net_of($cell) $out_net
        lappend repeaters $repeater
      }
    }
    if {[info exists loads($cell)] && $net_of($cell) ne $net} {
      foreach iterm $loads($cell) {
        $iterm disconnect
        $iterm connect $net_of($cell)
      }
    }
  }
  return $repeaters
}

# The long nets of tree NAME, those with more than LONG um of estimated
# wire. DRIVERS lists buffers from the weaker up, each with the longest wire
# in um that it takes, and the last length is where a net is cut. The cuts
# go in rounds until no net is over, since a repeater's own net may take a
# longer way than the grid foresaw. Every long net and every part of one is
# then driven by the first buffer of DRIVERS whose length covers its wire,
# or a stronger one that it had, and is routed on LAYERS. Returns the count
# of repeaters.
proc tree_long_nets {name long drivers layers {rounds 4}} {
  tree_grid_init
  set limit [lindex $drivers end]
  set parts [dict create]
  set added 0
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set over {}
    set longest 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match "tree_${name}_*" [$inst getName]]} {
        set net [tree_output_of $inst]
        if {$net eq "NULL"} {
          continue
        }
        set wire [tree_net_wire $net]
        set longest [expr {max($longest, $wire)}]
        if {$wire > $long || [dict exists $parts [$inst getName]]} {
          dict set parts [$inst getName] [list $inst $wire]
        }
        if {$wire > $limit} {
          lappend over [list $inst $wire]
        }
      }
    }
    if {[llength $over] == 0 || $round == $rounds} {
      break
    }
    foreach item $over {
      lassign $item inst wire
      foreach repeater [tree_repeat_net $inst $wire $limit [lindex $drivers 0]] {
        dict set parts [$repeater getName] [list $repeater $limit]
        incr added
      }
    }
  }
  set nets {}
  set masters [dict create]
  dict for {cell item} $parts {
    lassign $item inst wire
    foreach {master length} $drivers {
      if {$wire <= $length} {
        break
      }
    }
    if {[lsearch $::TREE_BUFFERS $master] > [lsearch $::TREE_BUFFERS [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    dict incr masters [[$inst getMaster] getName]
    lappend nets [[tree_output_of $inst] getName]
  }
  if {[llength $nets] > 0} {
    route_nets_on_layers $nets $layers
  }
  puts [format "tree %s: %d long nets on %s, by drivers %s, the longest %.0f um by the estimate" \
    $name [dict size $parts] $layers $masters $longest]
  return $added
}
