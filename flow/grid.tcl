# ============================================================================
# grid.tcl : power grid on Metal1, Metal5 and TopMetal1
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
load_stage 2_scan

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal1 rails and Metal5 straps both run east-west, so each is tied down
# from TopMetal1 and never to the other.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer Metal5 \
  -width $M5_STRAP_WIDTH -pitch $M5_STRAP_PITCH -offset $M5_STRAP_OFFSET
add_pdn_stripe -grid core -layer TopMetal1 \
  -width $TM1_STRAP_WIDTH -spacing $TM1_STRAP_SPACING \
  -pitch $TM1_STRAP_PITCH -offset $TM1_STRAP_OFFSET \
  -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# The SRAM supplies are upright Metal4 bars, crossed here by Metal5 stripes
# that the TopMetal1 straps land on.
define_pdn_grid -name sram -macro -cells $SRAM_MASTERS -voltage_domains CORE \
  -halo [list $MACRO_HALO $MACRO_HALO $MACRO_HALO $MACRO_HALO]

add_pdn_stripe -grid sram -layer Metal5 \
  -width $SRAM_M5_WIDTH -pitch $SRAM_M5_PITCH -offset $SRAM_M5_OFFSET
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 3_grid
