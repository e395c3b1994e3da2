# ============================================================================
# backend.mk : clock tree, routing, GDS, views and backend checks
# ============================================================================

include tools/backend.mk

PYTHON_EXE ?= python3

# The make include of the tools holds the tree builder's and hold repair's
# options, so a change there redoes the stages that use them.
BACKEND_COMMON := flow/corners.tcl constraints/thebe_fbc_shift.sdc tools/backend.mk
VIEWS          := $(LAYOUT)/views
GDS            := $(LAYOUT)/$(TOP).gds

.PHONY: cts route clock-balance clock-trim eco final gds backend area-by-stage regfile-report scan-shift xprop crosstalk-report

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(eval $(call layout_stage,7_cts,cts,$(LAYOUT)/6_place.odb flow/scan_reorder.tcl flow/tree_build.tcl $(BACKEND_COMMON)))
$(eval $(call layout_stage,8_route,route,$(LAYOUT)/7_cts.odb $(BACKEND_COMMON)))
$(eval $(call layout_stage,8_clock,clock_balance,$(LAYOUT)/8_route.odb flow/extract.tcl scripts/corner_spef.py $(BACKEND_COMMON)))
$(eval $(call layout_stage,8_trim,clock_trim,$(LAYOUT)/8_clock.odb flow/clock_balance.tcl flow/extract.tcl scripts/corner_spef.py $(BACKEND_COMMON)))
$(eval $(call layout_stage,8_eco,eco,$(LAYOUT)/8_trim.odb scripts/corner_spef.py $(BACKEND_COMMON)))
$(eval $(call layout_stage,9_final,finish,$(LAYOUT)/8_eco.odb $(BACKEND_COMMON) scripts/def_route_order.py))

cts:   $(LAYOUT)/7_cts.odb
route: $(LAYOUT)/8_route.odb
clock-balance: $(LAYOUT)/8_clock.odb
clock-trim: $(LAYOUT)/8_trim.odb
eco:   $(LAYOUT)/8_eco.odb
final: $(LAYOUT)/9_final.odb $(LAYOUT)/9_final.png

$(LAYOUT)/9_final.png: $(LAYOUT)/9_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=9_final \
	    openroad -exit -no_init flow/picture.tcl > $(LAYOUT)/picture_final.log 2>&1

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

gds: $(GDS)

$(GDS): $(LAYOUT)/9_final.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(LAYOUT)/9_final.def $@ --top $(TOP) $(SRAM_MASTERS:%=--sram %) \
	    | tee $(LAYOUT)/stream_gds.log

backend: gds views $(VIEWS)/$(TOP).lef

# ----------------------------------------------------------------------------
# Checks on the routed design
# ----------------------------------------------------------------------------

# Cell count and area after each stage
area-by-stage: $(LAYOUT)/9_final.odb scripts/area_by_stage.tcl
	$(call run_layout,scripts/area_by_stage.tcl,$(LAYOUT)/area_by_stage.log)
	cat $(LAYOUT)/reports/area_by_stage.rpt

# No stage may leave a net ahead of set or reset pins that the layout
# tool's crosstalk estimate flags, which on the dont_touch trees no repair
# mends (Specification, section 16.2). The warning is read from each stage's
# log.
CROSSTALK_STAGES := 5_trees 6_place 7_cts 8_route 8_clock 8_trim 8_eco 9_final

crosstalk-report: $(LAYOUT)/9_final.odb
	@failed=0; \
	for stage in $(CROSSTALK_STAGES); do \
	    log=$(LAYOUT)/$$stage.log; \
	    if [ ! -f $$log ]; then echo "$$stage: FAIL, no log $$log"; failed=1; continue; fi; \
	    flagged=$$(grep -c '$(CROSSTALK_WARNING)' $$log || true); \
	    if [ $$flagged -eq 0 ]; then \
	        echo "$$stage: no net flagged"; \
	    else \
	        failed=1; \
	        echo "$$stage: FAIL, $$flagged warnings:"; grep '$(CROSSTALK_WARNING)' $$log; \
	    fi; \
	done; \
	exit $$failed

regfile-report: $(LAYOUT)/9_final.odb scripts/regfile_report.tcl
	mkdir -p $(REPORTS)
	REGFILE_REPORT=$(abspath $(REPORTS))/regfile.rpt \
	    $(call run_layout,scripts/regfile_report.tcl,$(REPORTS)/regfile_report.log)
	cat $(REPORTS)/regfile.rpt

# Shift through every chain with scan_en held, and no unknown control
# output after reset, both on the final netlist.
scan-shift: $(LAYOUT)/9_final.odb scripts/scan_shift_sim
	scripts/scan_shift_sim prepare $(LAYOUT)/9_final.v $(LAYOUT)/scan_chains.txt $(BUILD)/scan_shift \
	    --top $(TOP) $(SRAM_MASTERS:%=--sram %)
	$(call run_gate_sim,$(BUILD)/scan_shift,tb_scan_shift)
	scripts/scan_shift_sim check $(BUILD)/scan_shift/sim.log

xprop: $(LAYOUT)/9_final.odb scripts/xprop_sim
	scripts/xprop_sim prepare $(LAYOUT)/9_final.v $(BUILD)/xprop --top $(TOP) $(SRAM_MASTERS:%=--sram %)
	$(call run_gate_sim,$(BUILD)/xprop,tb_xprop)
	scripts/xprop_sim check $(BUILD)/xprop/sim.log
