# ============================================================================
# thebe_fbc_qhd_extra_drc.toml : the kit's extra DRC rules on the derivative
# ============================================================================
# The derivative's main configuration (thebe_fbc_qhd.toml) leaves the kit's
# extra rules out of every run. This configuration runs them on its final
# layout alone (make PRODUCT=qhd drc-extra). It names the same design, files
# and macros.

name    = "thebe_fbc_qhd"
include = ["signoff/thebe_fbc_qhd.limits.toml", "signoff/thebe_fbc_qhd.sources.toml"]
design  = "design_qhd.json"

[vars]
stage = "9_final"
build = "build/qhd"

[files]
synth = "$build/synth/thebe_fbc_qhd.v"
def   = "$build/layout/$stage.def"
gds   = "$build/layout/thebe_fbc_qhd.gds"

[[mode]]
name = "func"
sdc  = ["constraints/thebe_fbc_func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[decks]
extra_rules = true
