# ============================================================================
# metal_eco.mk : a metal-only change on the final layout
# ============================================================================
#
# The released RTL, constraints and testbench stay as they are. The patches
# of the change in ECO_DIR are applied to a copy under build/eco/src, the
# patched RTL is synthesized again, the changed cones are found by function,
# and they are mapped onto the spare cells of the final layout in metal
# alone (Specification, section 15.5). ECO_DIR holds the patches and the
# design file of the copy, and ECO_CONFIG is the change's own sign-off
# configuration with a [frozen] table. Release 2.1 (commit 7f9cdac) is the
# worked example.

ECO          := $(BUILD)/eco
ECO_SRC      := $(ECO)/src
ECO_SYNTH    := $(ECO)/synth
ECO_LAYOUT   := $(ECO)/layout
ECO_CONFIG   ?= signoff/thebe_fbc_eco.toml
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_PATCHES  := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_SDC_FUNC := $(CURDIR)/$(ECO_SRC)/constraints/$(notdir $(SDC_FUNC))
ECO_BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.split()[0].split('=')[1] for a in json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))")

.PHONY: eco-sources eco-bench eco-bench-4state eco-synth eco-cones

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# applied lists the checksums of the patched files, so the stages behind it
# rerun when the patched content changes.
ECO_BASE_FILES := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/cells/*.v)) model/thebe_fbc_model.py \
                  $(sort $(wildcard constraints/*.sdc))

$(eval $(call content_stamp,eco_src,$(ECO_BASE_FILES) $(ECO_PATCHES)))

$(ECO_SRC)/applied: $(STAMPS)/eco_src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints model $(ECO_SRC)/
	for p in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $$p > $(ECO_SRC)/$$(basename $$p).log \
	        || { cat $(ECO_SRC)/$$(basename $$p).log; exit 1; }; \
	done
	cd $(ECO_SRC) && find rtl tb constraints model -type f ! -name '*.log' ! -name '*.pyc' | sort | xargs sha256sum > applied

eco-sources: $(ECO_SRC)/applied

ECO_SDC_FILES := $(ECO_SDC_FUNC) $(ECO_SRC)/constraints/thebe_fbc_shift.sdc

$(ECO_RTL) $(ECO_SDC_FILES): $(ECO_SRC)/applied ;

# The released runs and the new tests, on the patched copy
eco-bench: eco-sources
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO_DESIGN) BENCH_TB=$(ECO_SRC)/tb \
	    BENCH_DIR=$(ECO)/bench BENCH_RUNS="$(ECO_BENCH_RUNS)"

eco-bench-4state: eco-sources
	$(MAKE) --no-print-directory bench-4state BENCH_DESIGN=$(ECO_DESIGN) BENCH_TB=$(ECO_SRC)/tb \
	    BENCH_DIR=$(ECO)/bench BENCH_RUNS="$(ECO_BENCH_RUNS)"

# The patched testbench on the released RTL: the runs that need the new
# limit must fail there.
ECO_BASE_DESIGN := $(ECO)/base_design.json

eco-bench-released: eco-sources
	python3 -c "import json; d = json.load(open('$(ECO_DESIGN)')); \
	    d['files'] = [f.replace('$(ECO_SRC)/', '') for f in d['files']]; \
	    json.dump(d, open('$(ECO_BASE_DESIGN)', 'w'), indent=2)"
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO_BASE_DESIGN) BENCH_TB=$(ECO_SRC)/tb \
	    BENCH_DIR=$(ECO)/bench_released BENCH_RUNS="$(ECO_BENCH_RUNS)"

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# Only the patched RTL and constraints decide the netlist, so a testbench
# patch leaves it as it is.
$(eval $(call content_stamp,eco_synth,$(ECO_RTL) $(ECO_SDC_FUNC) tools/synth.tcl tools/flow.mk))

$(ECO_SYNTH)/thebe_fbc.v: $(STAMPS)/eco_synth.sha256
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	$(call run_synthesis,$(ECO_SYNTH),$(ECO_SDC_FUNC),$(ECO_RTL))
	@cat $(ECO_SYNTH)/results.rpt

eco-synth: $(ECO_SYNTH)/thebe_fbc.v

# ----------------------------------------------------------------------------
# Changed cones and the spare-path budget
# ----------------------------------------------------------------------------

ECO_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

$(eval $(call content_stamp,eco_cones,$(SYNTH)/thebe_fbc.v $(ECO_SYNTH)/thebe_fbc.v scripts/eco_cones.py))

$(ECO_LAYOUT)/cones.tcl: $(STAMPS)/eco_cones.sha256
	mkdir -p $(ECO_LAYOUT)
	python3 scripts/eco_cones.py $(SYNTH)/thebe_fbc.v $(ECO_SYNTH)/thebe_fbc.v $@ $(ECO_LAYOUT)/cones.rpt $(ECO_LIBS)

$(ECO_LAYOUT)/spare_budget.tcl: scripts/spare_budget.py
	mkdir -p $(ECO_LAYOUT)
	python3 scripts/spare_budget.py $(firstword $(ECO_LIBS)) $@ > $(ECO_LAYOUT)/spare_budget.txt
	cat $(ECO_LAYOUT)/spare_budget.txt

eco-cones: $(ECO_LAYOUT)/cones.tcl $(ECO_LAYOUT)/spare_budget.tcl

# ----------------------------------------------------------------------------
# Layout: the final database of release 2.0 is the start
# ----------------------------------------------------------------------------

ECO_ENV := BUILD_DIR=$(CURDIR)/$(ECO_LAYOUT) \
           SDC_FUNC=$(ECO_SDC_FUNC) \
           SDC_SHIFT=$(CURDIR)/$(ECO_SRC)/constraints/thebe_fbc_shift.sdc

# The release's final stage writes these beside its database.
$(LAYOUT)/9_final.def $(LAYOUT)/9_final.spef: $(LAYOUT)/9_final.odb ;

ECO_STAGE_COMMON := $(LAYOUT_COMMON) flow/corners.tcl flow/spare_plan.tcl $(ECO_SDC_FILES) scripts/def_route_order.py

$(eval $(call content_stamp,eco_layout,$(LAYOUT)/9_final.def $(ECO_LAYOUT)/cones.tcl \
    $(ECO_LAYOUT)/spare_budget.tcl flow/metal_eco.tcl $(ECO_STAGE_COMMON)))

$(ECO_LAYOUT)/9_final.odb: $(STAMPS)/eco_layout.sha256
	mkdir -p $(ECO_LAYOUT)
	cp $(LAYOUT)/9_final.odb $(ECO_LAYOUT)/0_start.odb
	cp $(LAYOUT)/scan_chains.txt $(ECO_LAYOUT)/
	$(ECO_ENV) $(call run_layout,flow/metal_eco.tcl,$(ECO_LAYOUT)/9_final.log)

$(ECO_LAYOUT)/9_final.def $(ECO_LAYOUT)/9_final.v $(ECO_LAYOUT)/9_final.spef: $(ECO_LAYOUT)/9_final.odb ;

$(ECO_LAYOUT)/thebe_fbc.gds: $(ECO_LAYOUT)/9_final.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(ECO_LAYOUT)/9_final.def $@ | tee $(ECO_LAYOUT)/stream_gds.log

$(ECO_LAYOUT)/9_final.png: $(ECO_LAYOUT)/9_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=9_final BUILD_DIR=$(CURDIR)/$(ECO_LAYOUT) \
	    openroad -exit -no_init flow/picture.tcl > $(ECO_LAYOUT)/picture_final.log 2>&1

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_LAYOUT)/9_final.odb $(ECO_LAYOUT)/9_final.png
eco-gds: $(ECO_LAYOUT)/thebe_fbc.gds

# ----------------------------------------------------------------------------
# Checks, sign-off and hand-off of the ECO
# ----------------------------------------------------------------------------

ECO_SIGNOFF_OUT := $(BUILD)/signoff/thebe_fbc_eco

# The release's own checks and hand-off targets, pointed at the ECO's
# folders. LAYOUT_GIVEN takes the ECO's netlist and layout as they stand, in
# nested makes too, so these targets never rebuild a stage.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO) LAYOUT_GIVEN=1 \
	SDC_FUNC=$(ECO_SDC_FUNC) \
	SDC_SHIFT=$(CURDIR)/$(ECO_SRC)/constraints/thebe_fbc_shift.sdc \
	REPORT_SIGNOFF=$(ECO_SIGNOFF_OUT) REPORT_SDC_DIR=$(ECO_SRC)/constraints \
	HANDOFF_SDC_DIR=$(ECO_SRC)/constraints HANDOFF_DOC_PREFIX=doc/integration_ \
	SPARE_USED=$(CURDIR)/$(ECO_LAYOUT)/reports/metal_eco.rpt BUFFER_STAGES=9_final

ECO_OWN_CHECKS := check-final scan-shift xprop regfile-report path-groups exception-cover \
                  power-breakdown sram-duty hold-correlation buffer-nets spare-report

.PHONY: eco-signoff eco-checks eco-handoff-check eco-drc-extra ci-eco eco-picture eco-bench-released \
        eco-compare

# The supply grid must be the release's line for line, and every rerouted
# net is listed.
eco-compare: $(ECO_LAYOUT)/9_final.odb scripts/compare_layouts.py
	mkdir -p $(ECO)/reports
	python3 scripts/compare_layouts.py $(LAYOUT)/9_final.def $(ECO_LAYOUT)/9_final.def $(ECO)/reports/compare_layouts.txt

eco-checks:
	@failed=0; \
	$(MAKE) --no-print-directory eco-compare || failed=1; \
	for step in $(ECO_OWN_CHECKS); do \
	    $(ECO_MAKE) $$step || failed=1; \
	done; \
	exit $$failed

eco-signoff: eco-layout eco-gds
	@failed=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory eco-checks || failed=1; \
	exit $$failed

eco-handoff-check: eco-layout eco-gds
	$(ECO_MAKE) handoff-check

eco-drc-extra: eco-gds
	signoff run signoff/thebe_fbc_extra_drc.toml -D build=$(ECO) --only drc --out $(BUILD)/signoff/drc_extra_eco

# The ECO configuration's lock, design and bench checks on the patched copy
ci-eco: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_eco

# The change on its layout: spares used, cells released and rerouted wires,
# drawn by the open tool's Python module.
ECO_PICTURE := doc/images/thebe_fbc_eco.png

eco-picture: $(ECO_LAYOUT)/9_final.odb scripts/eco_picture.py
	mkdir -p $(dir $(ECO_PICTURE))
	$(PYTHON_EXE) scripts/eco_picture.py $(LAYOUT)/9_final.def $(ECO_LAYOUT)/9_final.def \
	    $(ECO_LAYOUT)/reports/metal_eco.rpt $(ECO_PICTURE) 720 \
	    $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
