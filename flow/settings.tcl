# ============================================================================
# settings.tcl : layout settings and environment interface
# ============================================================================

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
# The make include runs every stage script with these environment variables.
# Each has a default, so a stage can also be run by hand from the repository
# root.
#
#   Variable      Default, fhd and qhd                   Meaning
#   PRODUCT       fhd                                    fhd (thebe_fbc) or qhd (thebe_fbc_qhd)
#   BUILD_DIR     build/layout                           stage databases, DEFs, reports
#                 build/qhd/layout
#   NETLIST       build/synth/thebe_fbc.v                synthesized netlist
#                 build/qhd/synth/thebe_fbc_qhd.v
#   SDC_FUNC      constraints/thebe_fbc_func_140.sdc     functional-mode constraints
#                 constraints/thebe_fbc_func.sdc
#   NUM_THREADS   4                                      threads for every stage
#   DIE_WIDTH     2000, 2100                             bounding box width (um)
#   DIE_HEIGHT    1953, 2437                             bounding box height (um)
#   PDK_ROOT      /opt/pdk                               kit installation
#   FLOW_HOME     /opt/orfs/flow                         platform abstracts and RC file

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Value of the product being built, from a list of both
proc by_product {values} {
  return [dict get $values $::PRODUCT]
}

set PRODUCT [setting_from_env PRODUCT fhd]
if {$PRODUCT ni {fhd qhd}} {
  error "PRODUCT is fhd or qhd, not $PRODUCT"
}
set DESIGN     [by_product {fhd thebe_fbc            qhd thebe_fbc_qhd}]
set BUILD_ROOT [by_product {fhd build                qhd build/qhd}]
set SDC_NAME   [by_product {fhd thebe_fbc_func_140   qhd thebe_fbc_func}]

set FLOW_DIR    [file dirname [file normalize [info script]]]
set REPO_DIR    [file dirname $FLOW_DIR]
set BUILD_DIR   [setting_from_env BUILD_DIR   $REPO_DIR/$BUILD_ROOT/layout]
set NETLIST     [setting_from_env NETLIST     $REPO_DIR/$BUILD_ROOT/synth/$DESIGN.v]
set SDC_FUNC    [setting_from_env SDC_FUNC    $REPO_DIR/constraints/$SDC_NAME.sdc]
set NUM_THREADS [setting_from_env NUM_THREADS 4]
set PDK_ROOT    [setting_from_env PDK_ROOT    /opt/pdk]
set FLOW_HOME   [setting_from_env FLOW_HOME   /opt/orfs/flow]

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set KIT_REF     $PDK_ROOT/ihp-sg13g2/libs.ref

# The derivative's row SRAMs hold 1024 words, for rows of 1,440 pixels.
set ROW_SRAM_MASTER  [by_product {
  fhd RM_IHPSG13_1P_512x64_c2_bm_bist
  qhd RM_IHPSG13_1P_1024x64_c2_bm_bist
}]
set LINE_SRAM_MASTER RM_IHPSG13_1P_512x64_c2_bm_bist
set SRAM_MASTERS     [lsort -unique [list $LINE_SRAM_MASTER $ROW_SRAM_MASTER]]

# The abstracts come from the open flow's copy of the platform, which the
# sign-off command also reads. Its technology LEF names the TopVia1 rule
# viagen56 where the kit's names it viaTop1Array, and a DEF written with the
# kit's name cannot be read there.
set PLATFORM_LEF $FLOW_HOME/platforms/ihp-sg13g2/lef
set TECH_LEF     $PLATFORM_LEF/sg13g2_tech.lef
set CELL_LEF     $PLATFORM_LEF/sg13g2_stdcell.lef
set LEF_FILES    [list $TECH_LEF $CELL_LEF]
foreach master $SRAM_MASTERS {
  lappend LEF_FILES $PLATFORM_LEF/$master.lef
}

# Liberty comes from the same copy of the platform as the abstracts, which
# the sign-off command times with. The kit's own views are a later revision
# (0.1.4 against 0.1.3) and read up to 0.12 ns apart from it on this design.
set PLATFORM_LIB $FLOW_HOME/platforms/ihp-sg13g2/lib
set LIB_SLOW     [list $PLATFORM_LIB/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $SRAM_MASTERS {
  lappend LIB_SLOW $PLATFORM_LIB/${master}_slow_1p08V_125C.lib
}
set RC_FILE     $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl

# The platform's RC script also writes its estimate values for the vias
# into the database's cut layers (0.002 for Via1 against the LEF's 20
# ohm), where the extraction takes them. Every extraction of the flow
# first sets the cut layers back to the technology LEF's resistance, as
# the sign-off extraction does.
set EXTRACTION_RULES $FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules

set SITE        CoreSite
set DONT_USE    {sg13g2_lgcp_1 sg13g2_sighold}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The box is W x H and the north-east quarter (x > W/2, y > H/2) belongs to
# the neighbouring block, so the block itself is the L around it. The
# derivative's box is sized from the synthesis area of its frozen RTL
# (Specification, section 18.4).
set DIE_WIDTH   [setting_from_env DIE_WIDTH  [by_product {fhd 2000 qhd 2100}]]
set DIE_HEIGHT  [setting_from_env DIE_HEIGHT [by_product {fhd 1953 qhd 2437}]]
set CORE_MARGIN 10.0

set SRAM_WIDTH       784.48
set ROW_SRAM_HEIGHT  [by_product {fhd 191.34 qhd 336.46}]
set LINE_SRAM_HEIGHT 191.34
set MACRO_AREA       [expr {$SRAM_WIDTH * (4 * $ROW_SRAM_HEIGHT + 2 * $LINE_SRAM_HEIGHT)}]
set MIN_CHANNEL      80.0
set MACRO_HALO       2.0

# Row pieces narrower than this, such as the strip east of the row SRAMs,
# are dropped because no TopMetal1 strap can reach their rails.
set MIN_ROW_WIDTH 20.0

# Half-width of the soft blockage at the west mouth of each row channel.
set CHANNEL_MOUTH 30.0

# Row SRAMs stand against the east side of the west leg, which leaves a
# pixel input column of about W/2 - 784.48 um (215 um at W = 2000, less the
# strap clearance) along the west edge. In thebe_fbc both pairs share the
# leg's height, so each channel is (H/2 - 10 - 4 x 191.34 - 4) / 2 (98.5 um
# at H = 1953). The derivative's stack of taller SRAMs is longer than the
# leg and runs on into the south-west quarter, with channels of a set width.
set ROW_SRAM_EAST_GAP 0.0
set ROW_PAIR_GAP      4.0
set ROW_CHANNEL       [by_product {fhd leg qhd 90.0}]
set LINE_CHANNEL      90.72

# Depth of the region that holds an SRAM's capture registers at its pin edge
set CAPTURE_DEPTH     90.0

# Utilization of cells and SRAMs over the L. Synthesis area sets 52% at RTL
# freeze, and scan flops and repair buffers add up to eight points later.
set UTIL_TARGET   0.52
set UTIL_MIN      0.48
set UTIL_MAX      0.60

# Row SRAMs: two pairs against the east side of the west leg. The upper pair
# faces across its channel. In the lower pair only the upper macro faces the
# channel, and the lowest macro turns its pins south, to the transform at the
# south leg's north edge, so that half of the lower channel's wires no longer
# leave through its west mouth. Packed-line SRAMs: one facing pair in the
# north part of the south leg's east half. R0 has its pins down, MX up.
set ROW_SRAMS        {u_row_sram_0 u_row_sram_1 u_row_sram_2 u_row_sram_3}
set ROW_SRAM_ORIENTS {R0 MX R0 R0}
set ROW_SRAM_REGION  [by_product {fhd north-west qhd west}]
set LINE_SRAMS       {u_line_sram_0 u_line_sram_1}
set LINE_SRAM_ORIENTS {R0 MX}
set LINE_SRAM_WEST_SPACE 110.0

# The pixel column is also the corridor through which the captured rows of
# both channels run south to the transform. The derivative's corridor is
# sized for those wires and the SRAMs' inputs (Specification, section 18.5).
set MIN_PIXEL_COLUMN [by_product {fhd 200.0 qhd 210.0}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The derivative's table is made from thebe_fbc's (make pin-table-qhd).
set PIN_TABLE [by_product {fhd pins.tcl qhd pins_qhd.tcl}]

set PIN_LAYER_HOR Metal3
set PIN_LAYER_VER Metal2
set PIN_EDGE_MARGIN 60.0

set PINS_WEST        {pix_*}
set PINS_EAST_SOUTH  {fm_*}
set PINS_SOUTH_WEST  {clk rst_n scan_*}
set PINS_SOUTH_EAST  {hclk hresetn ahb_*}

# ----------------------------------------------------------------------------
# Routing layers and tracks
# ----------------------------------------------------------------------------
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5
set TRACK_LAYERS      {Metal1 Metal2 Metal3 Metal4 Metal5}
set TRACK_PITCH_X     0.48
set TRACK_PITCH_Y     0.42
set BLOCKED_LAYERS    {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# Derating of each layer's tracks for global routing, which leaves room for
# pin access and the detailed router's detours.
set GRT_ADJUSTMENTS   {Metal2 0.40 Metal3 0.30 Metal4 0.15 Metal5 0.15}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set RAIL_WIDTH        0.44
set M5_STRAP_WIDTH    1.8
set M5_STRAP_PITCH    75.6
set M5_STRAP_OFFSET   9.45
set TM1_STRAP_WIDTH   4.0
set TM1_STRAP_SPACING 4.0
set TM1_STRAP_PITCH   100.0

# Each TopMetal1 pair drops a via stack to every Metal1 rail below it, which
# takes about a fifth of the horizontal tracks on Metal2 to Metal5 along the
# pair. At an offset of 20 um a pair stood in the west mouths of the row
# channels, where every wire of the channel turns, and global routing
# overflowed there. At 60 um the pairs stand at 70 um past each hundred and
# clear every channel mouth by CHANNEL_MOUTH. The derivative's row SRAMs
# start at 265.38 um, and at 4 um its pairs stand at 12 um past each hundred,
# 11 um west and 17 um east of that mouth's blockage.
set TM1_STRAP_OFFSET  [by_product {fhd 60.0 qhd 4.0}]
set SRAM_M5_WIDTH     2.4
set SRAM_M5_PITCH     38.0
set SRAM_M5_OFFSET    12.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Plain flop to scan twin. Pin names match apart from SCD and SCE.
set SCAN_CELL_MAP {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set CLOCK_GATE_MASTER sg13g2_slgcp_1
# Gates that synthesis infers, which the scan stage merges by enable
set SYNTH_GATE_PATTERN "clockgate*"
# Synthesized gates of one enable (each with up to 8 bits) merged this many
# at a time into one
set GATE_MERGE_COUNT  [setting_from_env GATE_MERGE_COUNT 8]
set SCAN_ENABLE_PORT  scan_en
set CORE_CHAINS       8
set CORE_CLOCK        clk
set FABRIC_CLOCK      hclk
set SYNC_FIRST_STAGE  stage1_q
# Spare cells (Specification, section 15) carry this prefix and stay out of
# the chains.
set SPARE_PREFIX      spare_

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set PLACE_DENSITY     0.62
set MAX_FANOUT        8
set PLACE_SEED        1
# Timing-driven placement keeps its repair passes below this overflow; 0
# leaves the netlist to the repairs after legalization (global_place.tcl).
set PLACE_KEEP_RESIZE [setting_from_env PLACE_KEEP_RESIZE 0]

# Options of hold repair that only the installed layout tool takes come from
# the make include of the tools: without them the repair also pads endpoints
# that already meet the margin (22 endpoints under it took 1,151 cells).
set HOLD_REPAIR_OPTIONS [setting_from_env HOLD_REPAIR_OPTIONS ""]

# The planned trees of scan_en and the resets cluster the pins of each
# channel between SRAMs apart (flow/tree_build.tcl). thebe_fbc's released
# trees are built without, and stay so.
set TREE_CHANNEL_ZONES [by_product {fhd 0 qhd 1}]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Lead of the SRAM clock taps over the mean register arrival, at the slow
# corner. thebe_fbc aims inside the window that its 140 MHz read and enable
# paths leave (Specification, section 9.5). The derivative runs at 120 MHz
# only, and its row SRAMs' read needs at least 0.63 ns and the wire to the
# capture register, so it aims lower (Specification, section 9.5).
set SRAM_CLOCK_ADVANCE [by_product {fhd 1.1 qhd 0.9}]
set SRAM_TAP_TOLERANCE 0.15
set SRAM_CLOCK_PIN     A_CLK

# Skew limit and insertion window in ns of each clock's registers at the
# slow corner (Specification, section 11), held at the clock-tree stage and
# on the final layout with the sign-off extraction.
set CLOCK_TREE_TARGETS {clk 0.16 0.0 3.00 hclk 0.16 0.0 1.50}

# ----------------------------------------------------------------------------
# Planned trees and ties
# ----------------------------------------------------------------------------
# Cells from the driver to the sinks of scan_en and the core reset, at most
# floor(1.25 x ceil((N - 8) / 7)) for N sinks (Specification, section 16.1).
# scan_en has 7,755 sinks in thebe_fbc and 7,759 in the derivative (1,107
# and 1,108 buffers at least), the core reset 7,427 and 7,431 (1,060 and
# 1,061).
set PLANNED_TREE_LIMITS [by_product {
  fhd {scan_en 1383 core_reset 1325}
  qhd {scan_en 1385 core_reset 1326}
}]
# Tie cells on the SRAMs once the ties are shared (Specification, section
# 16.4). Both products tie about 1,245 SRAM pins.
set SRAM_TIE_LIMIT 250
