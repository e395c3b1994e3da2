# ============================================================================
# eco.mk : release 1.2, a functional ECO on the routed layout of release 1.1
# ============================================================================
#
# The released RTL, constraints and testbench stay as they are. The patches
# in eco/ are applied to a copy under build/eco/src, the patched RTL is
# synthesized again, and the changed registers' fan-in cones are copied into
# the final layout of release 1.1 (Specification, section 14).

ECO          := $(BUILD)/eco
ECO_SRC      := $(ECO)/src
ECO_SYNTH    := $(ECO)/synth
ECO_LAYOUT   := $(ECO)/layout
ECO_CONFIG   := signoff/thebe_fbc_eco.toml
ECO_DESIGN   := eco/design.json
ECO_PATCHES  := eco/rtl.patch eco/constraints.patch $(wildcard eco/tb.patch)
ECO_RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_SDC_FUNC := $(CURDIR)/$(ECO_SRC)/constraints/thebe_fbc_func.sdc
ECO_BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.split()[0].split('=')[1] for a in json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))")

.PHONY: eco-sources eco-bench eco-bench-4state eco-synth

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# applied lists the checksums of the patched files, so the stages behind it
# rerun when the patched content changes.
ECO_BASE_FILES := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/cells/*.v)) \
                  constraints/thebe_fbc_func.sdc constraints/thebe_fbc_shift.sdc

$(eval $(call content_stamp,eco_src,$(ECO_BASE_FILES) $(ECO_PATCHES)))

$(ECO_SRC)/applied: $(STAMPS)/eco_src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	for p in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $$p > $(ECO_SRC)/$$(basename $$p).log \
	        || { cat $(ECO_SRC)/$$(basename $$p).log; exit 1; }; \
	done
	cd $(ECO_SRC) && find rtl tb constraints -type f ! -name '*.log' | sort | xargs sha256sum > applied

eco-sources: $(ECO_SRC)/applied

ECO_SDC_FILES := $(ECO_SRC)/constraints/thebe_fbc_func.sdc $(ECO_SRC)/constraints/thebe_fbc_shift.sdc

$(ECO_RTL) $(ECO_SDC_FILES): $(ECO_SRC)/applied ;

# The released runs and the new ones, on the patched copy
eco-bench: eco-sources
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO_DESIGN) BENCH_TB=$(ECO_SRC)/tb \
	    BENCH_DIR=$(ECO)/bench BENCH_RUNS="$(ECO_BENCH_RUNS)"

eco-bench-4state: eco-sources
	$(MAKE) --no-print-directory bench-4state BENCH_DESIGN=$(ECO_DESIGN) BENCH_TB=$(ECO_SRC)/tb \
	    BENCH_DIR=$(ECO)/bench BENCH_RUNS="$(ECO_BENCH_RUNS)"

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
# Cones of the changed registers
# ----------------------------------------------------------------------------

ECO_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

$(eval $(call content_stamp,eco_cones,$(SYNTH)/thebe_fbc.v $(ECO_SYNTH)/thebe_fbc.v scripts/eco_cones.py))

$(ECO_LAYOUT)/cones.tcl: $(STAMPS)/eco_cones.sha256
	mkdir -p $(ECO_LAYOUT)
	python3 scripts/eco_cones.py $(SYNTH)/thebe_fbc.v $(ECO_SYNTH)/thebe_fbc.v $@ $(ECO_LAYOUT)/cones.rpt $(ECO_LIBS)

# ----------------------------------------------------------------------------
# Layout: the final database of release 1.1 is the start
# ----------------------------------------------------------------------------

ECO_ENV := BUILD_DIR=$(CURDIR)/$(ECO_LAYOUT) \
           SDC_FUNC=$(CURDIR)/$(ECO_SRC)/constraints/thebe_fbc_func.sdc \
           SDC_SHIFT=$(CURDIR)/$(ECO_SRC)/constraints/thebe_fbc_shift.sdc \
           ECO_START_CHAINS=$(CURDIR)/$(LAYOUT)/scan_chains.txt

# The release's final stage writes these beside its database.
$(LAYOUT)/9_final.def $(LAYOUT)/9_final.spef: $(LAYOUT)/9_final.odb ;

ECO_STAGE_COMMON := $(LAYOUT_COMMON) flow/corners.tcl flow/scan_reorder.tcl tools/backend.mk \
                    scripts/corner_spef.py $(ECO_SDC_FILES)

$(eval $(call content_stamp,eco_layout,$(LAYOUT)/9_final.def $(ECO_LAYOUT)/cones.tcl \
    flow/functional_eco.tcl $(ECO_STAGE_COMMON)))

$(ECO_LAYOUT)/8_eco.odb: $(STAMPS)/eco_layout.sha256
	mkdir -p $(ECO_LAYOUT)
	cp $(LAYOUT)/9_final.odb $(ECO_LAYOUT)/0_start.odb
	cp $(LAYOUT)/9_final.spef $(ECO_LAYOUT)/0_start.spef
	$(ECO_ENV) $(call run_layout,flow/functional_eco.tcl,$(ECO_LAYOUT)/8_eco.log)

$(ECO_LAYOUT)/8_eco.def: $(ECO_LAYOUT)/8_eco.odb

$(eval $(call content_stamp,eco_final,$(ECO_LAYOUT)/8_eco.def flow/finish.tcl $(ECO_STAGE_COMMON)))

$(ECO_LAYOUT)/9_final.odb: $(STAMPS)/eco_final.sha256
	$(ECO_ENV) $(call run_layout,flow/finish.tcl,$(ECO_LAYOUT)/9_final.log)

$(ECO_LAYOUT)/9_final.def $(ECO_LAYOUT)/9_final.v: $(ECO_LAYOUT)/9_final.odb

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
	SDC_FUNC=$(CURDIR)/$(ECO_SRC)/constraints/thebe_fbc_func.sdc \
	SDC_SHIFT=$(CURDIR)/$(ECO_SRC)/constraints/thebe_fbc_shift.sdc \
	REPORT_SIGNOFF=$(ECO_SIGNOFF_OUT) REPORT_SDC_DIR=$(ECO_SRC)/constraints \
	HANDOFF_SDC_DIR=$(ECO_SRC)/constraints HANDOFF_DOC_PREFIX=doc/integration_

ECO_OWN_CHECKS := check-final scan-shift xprop regfile-report path-groups exception-cover \
                  power-breakdown sram-duty hold-correlation

.PHONY: eco-signoff eco-release eco-checks eco-handoff-check eco-drc-extra ci-eco

eco-checks:
	@failed=0; \
	for step in $(ECO_OWN_CHECKS); do \
	    $(ECO_MAKE) $$step || failed=1; \
	done; \
	exit $$failed

eco-signoff: eco-layout eco-gds
	@failed=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory eco-checks || failed=1; \
	exit $$failed

eco-release: eco-layout eco-gds
	signoff run $(ECO_CONFIG) --release --out $(BUILD)/signoff/thebe_fbc_eco_release

eco-handoff-check: eco-layout eco-gds
	$(ECO_MAKE) handoff-check

eco-drc-extra: eco-gds
	signoff run signoff/thebe_fbc_extra_drc.toml -D build=$(ECO) --only drc --out $(BUILD)/signoff/drc_extra_eco

# The ECO configuration's lock, design and bench checks on the patched copy
ci-eco: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_eco

# The README's picture of release 1.2, from the ECO's final DEF
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/9_final.odb flow/picture.tcl
	mkdir -p $(dir $(README_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=9_final PICTURE_FILE=$(CURDIR)/$(README_PICTURE) PICTURE_WIDTH=480 \
	    BUILD_DIR=$(CURDIR)/$(ECO_LAYOUT) openroad -exit -no_init flow/picture.tcl > $(ECO_LAYOUT)/picture_readme.log 2>&1
