# ============================================================================
# thebe_fbc_qhd.toml : sign-off of the QHD derivative at 120 MHz
# ============================================================================

include = ["signoff/thebe_fbc_qhd.limits.toml"]
design  = "design_qhd.json"

# The final layout by default, or an earlier stage with -D stage=6_place.
[vars]
stage = "9_final"
build = "build/qhd"

[files]
synth = "$build/synth/thebe_fbc_qhd.v"
def   = "$build/layout/$stage.def"
gds   = "$build/layout/thebe_fbc_qhd.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/thebe_fbc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/thebe_fbc_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
