# ============================================================================
# flow.mk : tool commands behind the synthesis, layout and equivalence targets
# ============================================================================

KIT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM_ROW_SLOW := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(1) output folder, $(2) SDC, $(3) top, $(4) RTL files
run_synthesis = gatesyn tools/synth.tcl $(1) $(THREADS) $(2) $(3) $(4) > $(1)/synth.log 2>&1

# A second synthesis with the units kept apart, for their areas
# $(1) output folder, $(2) SDC, $(3) top, $(4) RTL files
run_unit_synthesis = gatesyn tools/area_by_unit.tcl $(1) $(THREADS) $(2) $(3) $(4) > $(1)/synth.log 2>&1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(1) stage script, $(2) log file
run_layout = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# $(1) database, $(2) netlist
write_layout_netlist = STAGE_DB=$(1) NETLIST_OUT=$(2) \
	laypnr -exit -no_init -no_splash tools/write_netlist.tcl > $(2).log 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses inputs in its working folder and paths through a
# symbolic link, so the job runs in the real folder with its inputs in in/.
# $(1) job folder, $(2) RTL files, $(3) layout netlist, $(4) synthesis stages
define run_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top $(TOP) $(RTL_DEFINES:%=-D %) --lib $(CELL_SLOW) --lib $(SRAM_SLOW) --lib $(SRAM_ROW_SLOW) \
	    --remove-port scan_out --findings $(1)/in/findings.txt \
	    -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1
	python3 tools/remove_port.py $(TOP) scan_out $(3) $(1)/in/net.v
	cp -r $(4) $(1)/in/stages
	sed -e 's#@CELL_SLOW@#$(CELL_SLOW)#' -e 's#@SRAM_SLOW@#$(SRAM_SLOW)#' \
	    -e 's#@SRAM_ROW_SLOW@#$(SRAM_ROW_SLOW)#' -e 's#@TOP@#$(TOP)#' \
	    -e 's#@THREADS@#$(THREADS)#' tools/equiv.yaml > $(1)/job.yaml
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	grep -m1 'Verdict' $(1)/run.log | tee $(1)/verdict.txt
endef
