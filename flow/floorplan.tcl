# ============================================================================
# floorplan.tcl : L outline, SRAM strips, blockages and pins
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
file mkdir $BUILD_DIR
set_thread_count $NUM_THREADS

read_kit_views
read_verilog $NETLIST
link_design $DESIGN
read_sdc $SDC_FUNC
source $RC_FILE

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
set center_x [expr {$DIE_WIDTH / 2.0}]
set center_y [expr {$DIE_HEIGHT / 2.0}]

initialize_floorplan \
  -die_area  [list 0 0 $DIE_WIDTH $DIE_HEIGHT] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN \
                   [expr {$DIE_WIDTH - $CORE_MARGIN}] [expr {$DIE_HEIGHT - $CORE_MARGIN}]] \
  -site $SITE

foreach layer $TRACK_LAYERS {
  make_tracks $layer -x_offset 0 -x_pitch $TRACK_PITCH_X -y_offset 0 -y_pitch $TRACK_PITCH_Y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# North-east quarter keep-out
# ----------------------------------------------------------------------------
# Routing blockages start at the box centre. The placement blockage and the
# row cut start on the row and site grid below it, so that no row straddles
# the edge, the last rail keeps room for its via below the blockage, and no
# sliver of rows is left between the keep-out and the packed-line SRAMs.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set first_row  [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

set keep_x [expr {round($center_x * $dbu)}]
set keep_y [expr {round($center_y * $dbu)}]
set rail_clearance [expr {round(2.0 * $dbu)}]
set ne_x  [expr {[$core xMin] + ($keep_x - [$core xMin]) / $site_width * $site_width}]
set ne_y  [expr {[$core yMin] + ($keep_y - $rail_clearance - [$core yMin]) / $row_height * $row_height}]
set top_x [expr {round($DIE_WIDTH * $dbu)}]
set top_y [expr {round($DIE_HEIGHT * $dbu)}]

odb::dbBlockage_create $block $ne_x $ne_y $top_x $top_y
foreach layer_name $BLOCKED_LAYERS {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $keep_x $keep_y $top_x $top_y
}

# Rows reaching into the quarter are shortened to end at the blockage, so that no
# follow-pin rail or filler can land there.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ne_y || [$box xMax] <= $ne_x} {
    continue
  }
  set site        [$row getSite]
  set origin      [$row getOrigin]
  set row_x       [lindex $origin 0]
  set row_y       [lindex $origin 1]
  set orient      [$row getOrient]
  set name        [$row getName]
  set sites       [expr {($ne_x - $row_x) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $site_width
  }
}

# ----------------------------------------------------------------------------
# Row SRAMs (west leg)
# ----------------------------------------------------------------------------
# The macro is placed on the site grid, so its origin is rounded down to a
# site, which keeps its east edge west of the keep-out.
set core_x_min [expr {double([$core xMin]) / $dbu}]
set site_step  [expr {double($site_width) / $dbu}]
set row_x      [expr {$core_x_min + floor(($center_x - $ROW_SRAM_EAST_GAP - $SRAM_WIDTH - $core_x_min) / $site_step) * $site_step}]
set leg_top   [expr {double([$core yMax]) / $dbu}]
if {$ROW_CHANNEL eq "leg"} {
  set channel [expr {($leg_top - $center_y - 4 * $ROW_SRAM_HEIGHT - $ROW_PAIR_GAP) / 2.0}]
} else {
  set channel $ROW_CHANNEL
}
if {$channel < $MIN_CHANNEL} {
  error "row SRAM channel of $channel um is below $MIN_CHANNEL um; the west leg is too short"
}
set pixel_column [expr {$row_x - double([$core xMin]) / $dbu}]
if {$pixel_column < $MIN_PIXEL_COLUMN} {
  error "pixel column of $pixel_column um is below $MIN_PIXEL_COLUMN um"
}

set pair_0_top [expr {$leg_top - $ROW_SRAM_HEIGHT}]
set pair_0_bot [expr {$pair_0_top - $channel - $ROW_SRAM_HEIGHT}]
set pair_1_top [expr {$pair_0_bot - $ROW_PAIR_GAP - $ROW_SRAM_HEIGHT}]
set pair_1_bot [expr {$pair_1_top - $channel - $ROW_SRAM_HEIGHT}]

# The lowest SRAM faces the transform, which needs the rows below it.
if {$pair_1_bot - double([$core yMin]) / $dbu < $MIN_CHANNEL} {
  error [format "row SRAM stack ends %.2f um above the core edge" \
    [expr {$pair_1_bot - double([$core yMin]) / $dbu}]]
}

set placements {}
foreach wrapper $ROW_SRAMS orient $ROW_SRAM_ORIENTS y [list $pair_0_top $pair_0_bot $pair_1_top $pair_1_bot] {
  lappend placements $wrapper $row_x $y $orient
}

# ----------------------------------------------------------------------------
# Packed-line SRAMs (south leg, east half)
# ----------------------------------------------------------------------------
set line_x   [expr {$center_x + $LINE_SRAM_WEST_SPACE}]
set line_top [expr {double($ne_y) / $dbu - $LINE_SRAM_HEIGHT}]
set line_bot [expr {$line_top - $LINE_CHANNEL - $LINE_SRAM_HEIGHT}]

foreach wrapper $LINE_SRAMS orient $LINE_SRAM_ORIENTS y [list $line_top $line_bot] {
  lappend placements $wrapper $line_x $y $orient
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
# A TopMetal1 strap pair that straddles an SRAM edge gets no vias there, so
# each strip is shifted by whole sites, westward first, until both of its
# edges clear the pairs by 1 um.
proc clear_of_straps {x} {
  global TM1_STRAP_OFFSET TM1_STRAP_WIDTH TM1_STRAP_SPACING TM1_STRAP_PITCH SRAM_WIDTH core dbu
  set origin [expr {double([$core xMin]) / $dbu + $TM1_STRAP_OFFSET - $TM1_STRAP_WIDTH / 2.0 - 1.0}]
  set band   [expr {2 * $TM1_STRAP_WIDTH + $TM1_STRAP_SPACING + 2.0}]
  foreach edge [list $x [expr {$x + $SRAM_WIDTH}]] {
    set phase [expr {fmod($edge - $origin, $TM1_STRAP_PITCH)}]
    if {$phase < 0} {
      set phase [expr {$phase + $TM1_STRAP_PITCH}]
    }
    if {$phase < $band} {
      return 0
    }
  }
  return 1
}

set site_um [expr {double($site_width) / $dbu}]
set shifted_placements {}
foreach {wrapper x y orient} $placements {
  set steps {}
  for {set k 0} {$k <= 40} {incr k} {
    lappend steps [expr {-$k}] $k
  }
  foreach step $steps {
    set trial [expr {$x + $step * $site_um}]
    set column [expr {$trial - double([$core xMin]) / $dbu}]
    if {$wrapper in $ROW_SRAMS && ($step > 0 || $column < $MIN_PIXEL_COLUMN)} {
      continue
    }
    if {[clear_of_straps $trial]} {
      set x $trial
      break
    }
  }
  lappend shifted_placements $wrapper $x $y $orient
}

foreach {wrapper x y orient} $shifted_placements {
  set matches [find_instances "*${wrapper}?g_macro?u_macro"]
  if {[llength $matches] != 1} {
    error "expected one SRAM for $wrapper, found [llength $matches]"
  }
  set inst [lindex $matches 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

  # The placer puts a macro's pins on the Metal2 tracks, up to 0.42 um east
  # of the place asked for, which can push a row SRAM across the box centre.
  while {$wrapper in $ROW_SRAMS && [[$inst getBBox] xMax] > $keep_x} {
    set x [expr {$x - $site_um}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
  $inst setPlacementStatus FIRM
  puts [format "%-40s %9.2f %9.2f %s" [$inst getName] $x $y $orient]
}

cut_rows -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO -row_min_width $MIN_ROW_WIDTH

# Every vertical wire out of a row channel leaves through its west mouth,
# because the strips close Metal2 and Metal4. A soft blockage keeps global
# placement out of the mouth and leaves its tracks to those wires.
foreach {upper lower} $ROW_SRAMS {
  set upper_box [[lindex [find_instances "*${upper}?g_macro?u_macro"] 0] getBBox]
  set lower_box [[lindex [find_instances "*${lower}?g_macro?u_macro"] 0] getBBox]
  set mouth [odb::dbBlockage_create $block \
    [expr {[$upper_box xMin] - round($CHANNEL_MOUTH * $dbu)}] [$lower_box yMax] \
    [expr {[$upper_box xMin] + round($CHANNEL_MOUTH * $dbu)}] [$upper_box yMin]]
  $mouth setSoft

  # Strap pairs in the mouth
  set west [expr {double([$upper_box xMin]) / $dbu}]
  set origin [expr {double([$core xMin]) / $dbu + $TM1_STRAP_OFFSET - $TM1_STRAP_WIDTH / 2.0}]
  set band [expr {2 * $TM1_STRAP_WIDTH + $TM1_STRAP_SPACING}]
  for {set left $origin} {$left < $west + $CHANNEL_MOUTH} {set left [expr {$left + $TM1_STRAP_PITCH}]} {
    if {$left + $band > $west - $CHANNEL_MOUTH} {
      error [format "TopMetal1 pair at %.2f um stands in the mouth of %s and %s" $left $upper $lower]
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin stands where release 1.1 placed it, so that the chip
# keeps its pin table (Thebe-FBC Integration Notes, section 3.2). The pin
# placer ordered them by the netlist of its day, and the netlist of the
# STATUS change moved 273 of 310, so the places are read from a table made
# from release 1.2's final DEF (make pin-table). The derivative's table
# keeps those sides and that order on its own edges (make pin-table-qhd).
source [file join $FLOW_DIR $PIN_TABLE]

save_stage 1_floorplan
