# ============================================================================
# thebe_fbc_extra_drc.toml : the kit's DRC deck with its extra rules
# ============================================================================
# The main configuration (thebe_fbc.toml) leaves the kit's extra rules out of
# every run, as a release run of over 10,000 cells does. This configuration
# runs them on the final layout alone, in a run of its own:
#
#   signoff run signoff/thebe_fbc_extra_drc.toml --only drc --out build/signoff/drc_extra
#
# (make drc-extra). It names the same design, files and macro.

name    = "thebe_fbc"
include = ["signoff/thebe_fbc.limits.toml", "signoff/thebe_fbc.sources.toml"]
design  = "design.json"

[vars]
stage = "9_final"
build = "build"

[files]
synth = "$build/synth/thebe_fbc.v"
def   = "$build/layout/$stage.def"
gds   = "$build/layout/thebe_fbc.gds"

[[mode]]
name = "func"
sdc  = ["constraints/thebe_fbc_func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
