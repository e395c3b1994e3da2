# ============================================================================
# spare_plan.tcl : the spare-cell plan
# ============================================================================
# The plan of the Thebe-FBC Specification, section 15, read by the stage
# that places the spare cells (flow/spares.tcl) and by the report that holds
# the final layout to it (scripts/spare_report.tcl). Distances are in um and
# Manhattan. The bounds run from a register's origin to a group's centre,
# the mean of its cells' origins, and the capacity from an anchor register's
# origin to the spare cell's own.

set SPARE_PLAN_DIR [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# A functional register belongs to the control region if its name matches a
# pattern of SPARE_CONTROL and none of SPARE_CONTROL_DATA, else to the data
# region. Control is the register slave, the crossings, the reset
# synchronizers, the pixel input's counters and handshake, the row buffer's
# slot control and the line store's drain; their wide data registers
# (pixel skid entries, SRAM captures and words, drain FIFO and beat data)
# lie with the data path, whose pitch they take.
set SPARE_CONTROL {
  u_ahb_regs.* u_cdc.* u_core_reset_sync.* u_fabric_reset_sync.*
  u_pixel_in.* u_row_buffer.* u_line_store.*
}
set SPARE_CONTROL_DATA {
  u_pixel_in.skid_entry_q* u_pixel_in.in_entry_q* u_pixel_in.row_write_data*
  u_pixel_in.prev_data_q* u_row_buffer.capture_* u_row_buffer.top_word*
  u_row_buffer.bot_word* u_line_store.fifo_q* u_line_store.word_q*
  u_line_store.line_capture_q* u_line_store.fm_data_q* u_line_store.low_half_q*
}

# Pitch of the groups' grid, and the distance within which every register
# of the region has a group, by region. The stage places a group on every
# square of the grid that holds registers of the region, and adds groups
# until every register is within the bound less SPARE_PLACE_MARGIN, which
# leaves room for legalization.
set SPARE_REGIONS {
  control {pitch 250 bound 300 mix full}
  data    {pitch 500 bound 600 mix light}
}
set SPARE_PLACE_MARGIN 40

# ----------------------------------------------------------------------------
# Mix
# ----------------------------------------------------------------------------
# Cells of each group kind, by master and count. The scan register with
# reset is the kit's sg13g2_sdfrbpq_1, the same as every functional
# register's twin.
set SPARE_MIXES {
  full {
    sg13g2_sdfrbpq_1 2
    sg13g2_inv_1     4
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_nand3_1   1
    sg13g2_nor3_1    1
    sg13g2_nand4_1   1
    sg13g2_nor4_1    1
    sg13g2_a21oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_a22oi_1   1
    sg13g2_xnor2_1   1
    sg13g2_buf_2     2
    sg13g2_dlygate4sd3_1 3
  }
  light {
    sg13g2_sdfrbpq_1 1
    sg13g2_inv_1     2
    sg13g2_nand2_1   1
    sg13g2_nor2_1    1
    sg13g2_nand3_1   1
    sg13g2_a21oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_buf_2     1
    sg13g2_dlygate4sd3_1 1
  }
  cluster {
    sg13g2_inv_1     3
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_nand3_1   2
    sg13g2_nor3_1    1
    sg13g2_nor4_1    1
  }
}
set SPARE_REGISTER sg13g2_sdfrbpq_1
set SPARE_TIE      sg13g2_tielo

# ----------------------------------------------------------------------------
# Capacity for a change like release 1.2's
# ----------------------------------------------------------------------------
# Spares by master and clock that a change of release 1.2's size takes
# (Specification, section 15.4). The record of that change does not give
# the clock of its hold cells and buffers, so they count near the anchors
# of either clock.
set SPARE_ECO_NEEDS {
  sg13g2_sdfrbpq_1     {clk 6 hclk 4  either 0}
  sg13g2_inv_1         {clk 4 hclk 13 either 0}
  sg13g2_nand2_1       {clk 0 hclk 7  either 0}
  sg13g2_nor2_1        {clk 4 hclk 5  either 0}
  sg13g2_nand3_1       {clk 1 hclk 5  either 0}
  sg13g2_nor3_1        {clk 2 hclk 2  either 0}
  sg13g2_nand4_1       {clk 0 hclk 1  either 0}
  sg13g2_nor4_1        {clk 0 hclk 3  either 0}
  sg13g2_a21oi_1       {clk 0 hclk 2  either 0}
  sg13g2_o21ai_1       {clk 0 hclk 1  either 0}
  sg13g2_a22oi_1       {clk 0 hclk 2  either 0}
  sg13g2_xnor2_1       {clk 0 hclk 1  either 0}
  sg13g2_dlygate4sd3_1 {clk 0 hclk 0  either 13}
  sg13g2_buf_2         {clk 0 hclk 0  either 10}
}

# Anchor registers of each clock: those of the unit that the clock's tree
# reaches
set SPARE_ECO_ANCHORS {
  clk  {u_cdc.*}
  hclk {u_ahb_regs.*}
}

# The requirements' zone around the anchors. No spare counts beyond it,
# however long its wire budget, and no leaf either.
set SPARE_ECO_ZONE 150

# clk period and path-group bar (ns) of the wire budget, by product
set SPARE_BUDGET_CLOCK {
  fhd {7.143 0.36}
  qhd {8.333 0.42}
}

# The stage plans each spare this much nearer than its reach, for
# legalization. The spares of the release 4.0 layouts moved up to 40 um
# from their group's site, nine in ten of them less than 15 um.
set SPARE_CAPACITY_MARGIN 20

# A capacity cluster holds the inverters, NANDs and NORs of the register
# slave's read data in about their proportions. The stage adds clusters,
# and full groups only for what a cluster lacks.
set SPARE_CLUSTER cluster

# Free places that the patch takes on leaves whose driver lies within the
# zone of an anchor of the clocks given: a clock leaf of each domain (all
# four hclk registers may need to move off a clk leaf), a leaf of each
# reset tree and of scan_en. A place is one load under the fanout limit of
# 8 on an ungated clock leaf or a tree's leaf.
set SPARE_ECO_PLACES {
  clk          {6  clk}
  hclk         {4  hclk}
  core_reset   {6  clk}
  fabric_reset {4  hclk}
  scan_en      {10 {clk hclk}}
}

# ----------------------------------------------------------------------------
# Helpers shared by the stage and the report
# ----------------------------------------------------------------------------
proc spare_region_of {name} {
  foreach pattern $::SPARE_CONTROL_DATA {
    if {[string match $pattern $name]} {
      return data
    }
  }
  foreach pattern $::SPARE_CONTROL {
    if {[string match $pattern $name]} {
      return control
    }
  }
  return data
}

proc spare_region_value {region key} {
  return [dict get [dict get $::SPARE_REGIONS $region] $key]
}

proc spare_clock_root {inst} {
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
    set input [expr {[[$driver getMaster] getName] eq $::CLOCK_GATE_MASTER ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  error "no clock port reaches [$inst getName]"
}

# Anchor registers by clock, each as {name x y} in database units
proc spare_anchors {registers} {
  set anchors [dict create]
  foreach {clock patterns} $::SPARE_ECO_ANCHORS {
    dict set anchors $clock {}
  }
  foreach register $registers {
    lassign $register name x y clock
    if {![dict exists $anchors $clock]} {
      continue
    }
    foreach pattern [dict get $::SPARE_ECO_ANCHORS $clock] {
      if {[string match $pattern $name]} {
        dict lappend anchors $clock [list $name $x $y]
        break
      }
    }
  }
  return $anchors
}

proc spare_anchor_distance {anchors clock x y} {
  set best 1e18
  foreach anchor [dict get $anchors $clock] {
    set best [expr {min($best, abs([lindex $anchor 1] - $x) + abs([lindex $anchor 2] - $y))}]
  }
  return $best
}

# The metal-only stage takes a spare only where the span of its output net,
# times its route factor, fits the budget. The factor is read from that
# stage, so that the plan cannot drift from it.
proc spare_route_factor {} {
  if {[info exists ::SPARE_ROUTE_FACTOR]} {
    return $::SPARE_ROUTE_FACTOR
  }
  set path [file join $::SPARE_PLAN_DIR metal_eco.tcl]
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set ROUTE_FACTOR\s+([0-9.]+)\s*$} $text -> factor]} {
    error "no ROUTE_FACTOR in $path"
  }
  set ::SPARE_ROUTE_FACTOR $factor
  return $factor
}

# Distance in um within which a spare of a master counts on a clock, with
# the budget table of scripts/spare_budget.py loaded
proc spare_reach {master clock} {
  return [expr {min($::SPARE_ECO_ZONE, [dict get [dict get $::spare_wire_budget $master] $clock] / [spare_route_factor])}]
}

proc spare_total_need {master} {
  return [tcl::mathop::+ {*}[dict values [dict get $::SPARE_ECO_NEEDS $master]]]
}

# Spares missing against the needs, by master, from the counts within
# reach of each clock and of either. A spare serves one need only, so the
# spares within reach of either clock must also cover all needs together.
proc spare_capacity_missing {within} {
  set missing [dict create]
  dict for {master needs} $::SPARE_ECO_NEEDS {
    set held {clk 0 hclk 0 either 0}
    if {[dict exists $within $master]} {
      set held [dict merge $held [dict get $within $master]]
    }
    set short [expr {max(0, [dict get $needs clk] - [dict get $held clk])
                     + max(0, [dict get $needs hclk] - [dict get $held hclk])
                     + max(0, [spare_total_need $master] - [dict get $held either])}]
    if {$short > 0} {
      dict set missing $master $short
    }
  }
  return $missing
}
