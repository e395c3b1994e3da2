# ============================================================================
# thebe_fbc.toml : sign-off configuration of the encoder macro
# ============================================================================

include = "signoff/thebe_fbc.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/thebe_fbc.v"
def   = "build/layout/9_final.def"
gds   = "build/layout/thebe_fbc.gds"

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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Shift mode bypasses both reset synchronizers, so the tester drives every
# reset pin straight from its port.
[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "reset synchronizers are bypassed in scan shift and the tester holds both resets steady"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "each reset is released through its own two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["scan_mode"]
reason = "static test-mode input, held at 0 in functional operation"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"
