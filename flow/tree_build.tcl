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
  set items {}
  foreach iterm $pins {
    lappend items [list $iterm {*}[tree_point $iterm]]
  }
  set levels {}
  set level 1
  while {[llength $items] > $top} {
    set size [expr {$level == 1 ? $leaf : $::MAX_FANOUT}]
    set clusters [expr {([llength $items] + $size - 1) / $size}]
    set next {}
    set index 0
    foreach cluster [tree_bisect $items $clusters $size] {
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
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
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
