# ============================================================================
# backend.mk : tree builder options and gate-level simulator commands
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# laypnr's tree builder spends skew on data paths unless a limit is given.
export CTS_OPTIONS := -max_skew 0.15

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------

# Poppy runs the routed netlist in four states with the kit's cell models,
# without timing. The bench's own check judges the log, so a failed compile
# ends as a missing verdict there.
# $(1) folder with files.f, $(2) top module
run_gate_sim = cd $(1) && { poppy sim -nospecify --top $(2) -f files.f > sim.log 2>&1 \
	|| tail -20 sim.log; }
