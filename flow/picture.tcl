# ============================================================================
# picture.tcl : PNG picture of a layout stage from its DEF
# ============================================================================

# Run in OpenROAD without a display (QT_QPA_PLATFORM=offscreen). The stage
# is read from its DEF because OpenROAD cannot read the router's database.
source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env PICTURE_STAGE 6_place]
set image [setting_from_env PICTURE_FILE  $BUILD_DIR/$stage.png]
set width [setting_from_env PICTURE_WIDTH 1600]

foreach lef $LEF_FILES {
  read_lef $lef
}
read_def $BUILD_DIR/$stage.def

save_image -width $width $image
puts "picture: $image"
