# ============================================================================
# backend.mk : tree builder options and gate-level simulator commands
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# laypnr's tree builder spends skew on data paths unless a limit is given.
# Unless -buf_list names them, it builds the tree of buffers alone once the
# clock gates are merged (CTS-0934, "these families add 17 % to the latency
# of the tree", CTS-0946); with inverters in the list the latency of clk
# fell from 2.26 to 1.80 ns, the clock cells from 28,891 to 25,207 um2 and
# the clock power from 8.29 to 7.21 mW.
CTS_CELLS := sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 \
             sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_OPTIONS := -max_skew 0.15 -buf_list {$(CTS_CELLS)}

# ----------------------------------------------------------------------------
# Layers of single nets
# ----------------------------------------------------------------------------

# The trees stage puts the long nets of the reset trees on Metal4 and
# Metal5 with laypnr's set_net_routing, from this hook.
export TREE_LAYERS_HOOK := $(CURDIR)/tools/tree_layers.tcl

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# laypnr's hold repair also pads endpoints that already meet the margin: in
# the hold ECO, 22 endpoints under the margin took 1,151 cells. With
# -hold_missed_only it mends only the endpoints under the margin.
export HOLD_REPAIR_OPTIONS := -hold_missed_only

# ----------------------------------------------------------------------------
# Crosstalk estimate
# ----------------------------------------------------------------------------

# laypnr's repairs warn with RSZ-9971 when switching neighbours could flip a
# net ahead of set or reset pins that they may not mend, and name the worst
# one ("Switching neighbours could flip 1 net(s) ahead of set or reset pins:
# tree_core_reset_l2_130_net may move by 0.63 of the supply"). The planned
# trees are dont_touch, so every such warning on them stands.
CROSSTALK_WARNING := RSZ-9971

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------

# Poppy runs the routed netlist in four states with the kit's cell models,
# without timing. The bench's own check judges the log, so a failed compile
# ends as a missing verdict there.
# $(1) folder with files.f, $(2) top module
run_gate_sim = cd $(1) && { poppy sim -nospecify --top $(2) -f files.f > sim.log 2>&1 \
	|| tail -20 sim.log; }

# The bench's workload run on the routed netlist, from the project's root
# since the bench finds its inputs there. The run passes when its last line,
# the simulator's own aside, is BENCH PASS.
# $(1) folder with files.f, $(2) top module, $(3) defines, $(4) clock period
run_workload_vcd = poppy sim -nospecify --top $(2) $(3:%=+define+%) --seed 1 -f $(1)/files.f \
	+test=workload +period_ns=$(4) > $(1)/sim.log 2>&1; \
	grep -v -e '^- ' -e '^%' $(1)/sim.log | tail -n 1 | grep -qx 'BENCH PASS' \
	    || { tail -20 $(1)/sim.log; echo "the workload run of the netlist did not pass"; exit 1; }
