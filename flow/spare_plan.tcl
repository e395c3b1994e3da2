# ============================================================================
# spare_plan.tcl : the spare-cell plan
# ============================================================================
# The plan of the Thebe-FBC Specification, section 15, read by the stage
# that places the spare cells (flow/spares.tcl) and by the report that holds
# the final layout to it (scripts/spare_report.tcl). Distances are in um and
# Manhattan, from a register's origin to a group's centre, the mean of its
# cells' origins.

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
}
set SPARE_REGISTER sg13g2_sdfrbpq_1
set SPARE_TIE      sg13g2_tielo

# ----------------------------------------------------------------------------
# Capacity for a change like release 1.2's
# ----------------------------------------------------------------------------
# The spares within SPARE_ECO_RADIUS of the register slave's registers and
# the crossings' logic must hold the release 1.2 patch mapped onto the mix
# (Specification, section 15.4): ten scan registers, its 42 gates, which
# take the counts below, and the 13 delay cells and 10 buffers of its hold
# repair and its splits of released nets.
set SPARE_ECO_RADIUS  150
set SPARE_ECO_ANCHORS {u_ahb_regs.* u_cdc.*}
set SPARE_ECO_PATCH {
  sg13g2_sdfrbpq_1 10
  sg13g2_inv_1     17
  sg13g2_nand2_1   7
  sg13g2_nor2_1    9
  sg13g2_nand3_1   6
  sg13g2_nor3_1    4
  sg13g2_nand4_1   1
  sg13g2_nor4_1    3
  sg13g2_a21oi_1   2
  sg13g2_o21ai_1   1
  sg13g2_a22oi_1   2
  sg13g2_xnor2_1   1
  sg13g2_dlygate4sd3_1 13
  sg13g2_buf_2     10
}

# Free places that the patch takes on leaves within the same radius: a
# clock leaf of each domain (all four hclk registers may need to move off a
# clk leaf), a leaf of each reset tree and of scan_en. A place is one load
# under the fanout limit of 8 on an ungated clock leaf or a tree's leaf.
set SPARE_ECO_PLACES {
  clk          6
  hclk         4
  core_reset   6
  fabric_reset 4
  scan_en      10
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
