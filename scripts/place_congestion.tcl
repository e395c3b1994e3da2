# ============================================================================
# place_congestion.tcl : global routes of a placed stage, for congestion
# ============================================================================

source [file join [file dirname [info script]] .. flow stage.tcl]

set STAGE [setting_from_env CONGESTION_STAGE 6_place]
set OUT   [setting_from_env CONGESTION_DIR $BUILD_DIR/congestion]
file mkdir $OUT

load_stage $STAGE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ----------------------------------------------------------------------------
# Boxes of the core and the SRAMs
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um_box {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {double($value) / $::dbu}]
  }]
}

set boxes [open $OUT/boxes.tsv w]
puts $boxes [join {kind name x0 y0 x1 y1} "\t"]
puts $boxes [join [concat die $DESIGN [um_box [$block getDieArea]]] "\t"]
puts $boxes [join [concat core $DESIGN [um_box [$block getCoreArea]]] "\t"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set wrapper [lindex [split [regsub {\.g_macro\.u_macro$} [$inst getName] ""] .] end]
  set kind [expr {$wrapper in $ROW_SRAMS ? "row_sram" : "line_sram"}]
  puts $boxes [join [concat $kind $wrapper [um_box [$inst getBBox]]] "\t"]
}
puts $boxes [join [list setting channel_mouth $CHANNEL_MOUTH 0 0 0] "\t"]
puts $boxes [join [list setting track_pitch $TRACK_PITCH_X $TRACK_PITCH_Y 0 0] "\t"]
puts $boxes [join [list setting dbu $dbu 0 0 0] "\t"]
close $boxes

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------
# One route on the full track capacity, which must have no edge over it,
# and one on the capacity that the route stage derates. The router writes a
# congestion report only when some edge is over its capacity, so an empty
# report stands for a route without overflow.
foreach {name adjustments} [list full {} derated $GRT_ADJUSTMENTS] {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.0
  }
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  file delete -force $OUT/$name.rpt
  global_route -allow_congestion -verbose \
    -congestion_report_file $OUT/$name.rpt -guide_file $OUT/$name.guide
  if {![file exists $OUT/$name.rpt]} {
    close [open $OUT/$name.rpt w]
  }
  puts "global route $name: guides in $OUT/$name.guide"
}
