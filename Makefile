# ============================================================================
# Makefile : synthesis, layout, checks and sign-off of thebe_fbc
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 8

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# PRODUCT=qhd builds the derivative thebe_fbc_qhd in a build folder of its
# own, from the same RTL with the define FBC_QHD. The functional constraints
# follow the product, and only a command-line SDC_FUNC overrides them: a
# nested make of the other product inherits this one's SDC_FUNC in its
# environment, which must not be taken.
PRODUCT ?= fhd

ifeq ($(PRODUCT),qhd)
TOP          := thebe_fbc_qhd
BUILD        := build/qhd
CONFIG       := signoff/thebe_fbc_qhd.toml
CONFIG_120   :=
CONFIG_DRC   := signoff/thebe_fbc_qhd_extra_drc.toml
RTL_DEFINES  := FBC_QHD
PIN_TABLE    := flow/pins_qhd.tcl
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
SDC_VIEWS    := func shift
export SDC_FUNC := $(CURDIR)/constraints/thebe_fbc_func.sdc
# The derivative runs at 120 MHz alone, so its reports take that grade's
# bar and workload period, and its sign-off run lies in its own build
# folder.
REPORT_SIGNOFF       ?= $(BUILD)/signoff/thebe_fbc_qhd
PATH_GROUP_SETUP_MIN ?= 0.42
CORE_PERIOD          ?= 8.333
else ifeq ($(PRODUCT),fhd)
TOP          := thebe_fbc
BUILD        := build
CONFIG       := signoff/thebe_fbc_140.toml
CONFIG_120   := signoff/thebe_fbc.toml
CONFIG_DRC   := signoff/thebe_fbc_extra_drc.toml
RTL_DEFINES  :=
PIN_TABLE    := flow/pins.tcl
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist
SDC_VIEWS    := func_140 func shift
export SDC_FUNC := $(CURDIR)/constraints/thebe_fbc_func_140.sdc
else
$(error PRODUCT is fhd or qhd, not $(PRODUCT))
endif

export PRODUCT
export DESIGN_TOP := $(TOP)

STAMPS    := $(BUILD)/stamps
SYNTH     := $(BUILD)/synth
LAYOUT    := $(BUILD)/layout
RTL_FILES := rtl/fbc_pkg.sv $(filter-out rtl/fbc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

all: place

include tools/flow.mk
include tools/sim.mk

.PHONY: all test cases cases-check synth area-by-unit equiv-release floorplan pin-table pin-table-qhd own-checks own-checks-120 early-120 proofs place check check-final ci-chain picture picture-marked equiv early sources ci ci-front signoff drc-extra clean FORCE

# ----------------------------------------------------------------------------
# Testbench on the RTL
# ----------------------------------------------------------------------------

test: bench bench-4state

# The reference model writes the workload of each product, thebe_fbc's into
# tests/cases and thebe_fbc_qhd's into tests/cases/qhd. cases rewrites them
# in place, and cases-check writes them under the build folder and compares.
CASE_FILES := workload_pixels.hex workload_beats.hex workload_levels.txt

cases:
	python3 model/make_cases.py --product fhd
	python3 model/make_cases.py --product qhd

cases-check:
	rm -rf $(BUILD)/cases
	python3 model/make_cases.py --product fhd --out $(BUILD)/cases/fhd
	python3 model/make_cases.py --product qhd --out $(BUILD)/cases/qhd
	for file in $(CASE_FILES); do \
	    cmp tests/cases/$$file $(BUILD)/cases/fhd/$$file && cmp tests/cases/qhd/$$file $(BUILD)/cases/qhd/$$file \
	        || { echo "tests/cases is not what make cases writes"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so stages rerun on new content and never on a new date alone.
# $(1) stamp name, $(2) input files
define content_stamp
$(STAMPS)/$(1).sha256: FORCE $(2)
	@mkdir -p $(STAMPS)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH)/$(TOP).v

# LAYOUT_GIVEN takes a netlist and layout made elsewhere (the ECO's) as they
# stand, for the checks and hand-off targets: no stage is defined then, and
# a missing stage output is an error.
ifeq ($(LAYOUT_GIVEN),)

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/flow.mk))

$(SYNTH)/$(TOP).v: $(STAMPS)/synth.sha256
	rm -rf $(SYNTH)
	mkdir -p $(SYNTH)
	$(call run_synthesis,$(SYNTH),$(SDC_FUNC),$(TOP),$(RTL_FILES))
	@cat $(SYNTH)/results.rpt

else

$(SYNTH)/$(TOP).v:
	@test -f $@ || { echo "$@ is missing, and LAYOUT_GIVEN keeps every stage as it stands"; exit 1; }

endif

# Area by unit, from a synthesis that keeps the units apart (the flat
# netlist names only registers by their unit).
UNITS := $(SYNTH)/units

area-by-unit: $(UNITS)/units.rpt scripts/unit_area.py
	python3 scripts/unit_area.py $(UNITS)/units.rpt $(TOP) | tee $(UNITS)/unit_area.txt

$(UNITS)/units.rpt: $(STAMPS)/synth.sha256 tools/area_by_unit.tcl
	rm -rf $(UNITS)
	mkdir -p $(UNITS)
	$(call run_unit_synthesis,$(UNITS),$(SDC_FUNC),$(TOP),$(RTL_FILES))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

export BUILD_DIR   := $(CURDIR)/$(LAYOUT)
export NETLIST     := $(CURDIR)/$(SYNTH)/$(TOP).v
export NUM_THREADS := $(THREADS)

LAYOUT_COMMON := flow/settings.tcl flow/stage.tcl

# $(1) stage, $(2) script, $(3) input file
ifeq ($(LAYOUT_GIVEN),)
define layout_stage
$(call content_stamp,$(1),$(3) $(LAYOUT_COMMON) flow/$(2).tcl)

$(LAYOUT)/$(1).odb: $(STAMPS)/$(1).sha256
	mkdir -p $(LAYOUT)
	$$(call run_layout,flow/$(2).tcl,$(LAYOUT)/$(1).log)
endef
else
define layout_stage
$(LAYOUT)/$(1).odb:
	@test -f $$@ || { echo "$$@ is missing, and LAYOUT_GIVEN keeps every stage as it stands"; exit 1; }
endef
endif

$(eval $(call layout_stage,1_floorplan,floorplan,$(SYNTH)/$(TOP).v $(SDC_FUNC) $(PIN_TABLE)))
$(eval $(call layout_stage,2_scan,scan_swap,$(LAYOUT)/1_floorplan.odb))
$(eval $(call layout_stage,3_grid,grid,$(LAYOUT)/2_scan.odb))
$(eval $(call layout_stage,4_global,global_place,$(LAYOUT)/3_grid.odb))
$(eval $(call layout_stage,5_stitch,stitch,$(LAYOUT)/4_global.odb))
$(eval $(call layout_stage,5_trees,trees,$(LAYOUT)/5_stitch.odb flow/tree_build.tcl flow/corners.tcl constraints/thebe_fbc_shift.sdc tools/backend.mk tools/tree_layers.tcl))
$(eval $(call layout_stage,5_spares,spares,$(LAYOUT)/5_trees.odb flow/spare_plan.tcl scripts/spare_budget.py flow/metal_eco.tcl))
$(eval $(call layout_stage,6_place,detail_place,$(LAYOUT)/5_spares.odb))

floorplan: $(LAYOUT)/1_floorplan.odb

# The signal pins keep release 1.1's places. The table is made from a final
# DEF with those pins, release 1.2's by default, and committed.
PIN_SOURCE ?= $(BUILD)/release_1_2/9_final.def

pin-table: scripts/pin_table.py
	$(PYTHON_EXE) scripts/pin_table.py $(PIN_SOURCE) flow/pins.tcl \
	    "the final DEF of release 1.2 (commit 5ea5dfa), whose signal pins are those of release 1.1"

# The derivative keeps thebe_fbc's pin sides and order. Each place is moved
# with its edge from thebe_fbc's box to the derivative's, both as settings
# give them.
box_of = $(shell PRODUCT=$(1) DIE_WIDTH= DIE_HEIGHT= tclsh <<< 'source flow/settings.tcl; puts "$$DIE_WIDTH $$DIE_HEIGHT"')

pin-table-qhd: scripts/pin_table_derived.py flow/pins.tcl flow/settings.tcl
	$(PYTHON_EXE) scripts/pin_table_derived.py flow/pins.tcl flow/pins_qhd.tcl \
	    $(call box_of,fhd) $(call box_of,qhd)

place: $(LAYOUT)/6_place.odb $(LAYOUT)/6_place.png

# The picture is drawn by the open tool, which reads the stage's DEF.
$(LAYOUT)/6_place.png: $(LAYOUT)/6_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=6_place \
	    openroad -exit -no_init flow/picture.tcl > $(LAYOUT)/picture.log 2>&1

include flow/backend.mk

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The fault test plants errors in copies of the placed DEF and passes only if
# the floorplan check fails on each of them.
check: $(LAYOUT)/6_place.odb
	tclsh scripts/check_floorplan.tcl $(LAYOUT)/6_place.def
	tclsh scripts/check_floorplan_faults.tcl $(LAYOUT)/6_place.def $(BUILD)/check_faults

$(LAYOUT)/6_place.v: $(LAYOUT)/6_place.odb
	$(call write_layout_netlist,$<,$@)

$(eval $(call content_stamp,equiv,$(RTL_FILES) $(LAYOUT)/6_place.v tools/equiv.yaml tools/flow.mk))

equiv: $(BUILD)/equiv/verdict.txt

$(BUILD)/equiv/verdict.txt: $(STAMPS)/equiv.sha256
	$(call run_equivalence,$(BUILD)/equiv,$(RTL_FILES),$(LAYOUT)/6_place.v,$(SYNTH)/stages)

# The netlist synthesized from these sources against the RTL of release
# 4.0, read from its commit. A module that this release changes is taken
# from rtl/ instead and named in the verdict, since its ports are compared
# with the released module's by its proof in make proofs, or its repair is
# judged by the testbench. Every other module is then proved equal to its
# released text through the netlist.
RELEASE_4_0     := e0cd9a5
RELEASE_RTL_DIR := $(BUILD)/release_4_0_rtl

RELEASE_FILES   = $(shell git show $(RELEASE_4_0):design.json | python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))")
RELEASE_CHANGED = $(shell git diff --name-only $(RELEASE_4_0) -- $(RELEASE_FILES))

equiv-release: $(BUILD)/equiv_release/verdict.txt

$(BUILD)/equiv_release/verdict.txt: $(SYNTH)/$(TOP).v $(RTL_FILES)
	test -n "$(RELEASE_FILES)" || { echo "no RTL file list at commit $(RELEASE_4_0)"; exit 1; }
	test "$(sort $(RELEASE_FILES))" = "$(sort $(RTL_FILES))" \
	    || { echo "the RTL files differ from those of release 4.0"; exit 1; }
	rm -rf $(RELEASE_RTL_DIR)
	mkdir -p $(RELEASE_RTL_DIR)/rtl
	for file in $(RELEASE_FILES); do git show $(RELEASE_4_0):$$file > $(RELEASE_RTL_DIR)/$$file; done
	for file in $(RELEASE_CHANGED); do cp $$file $(RELEASE_RTL_DIR)/$$file; done
	$(call run_equivalence,$(BUILD)/equiv_release,$(RELEASE_FILES:%=$(RELEASE_RTL_DIR)/%),$(SYNTH)/$(TOP).v,$(SYNTH)/stages)
	echo "modules changed since release 4.0, left to their proofs and the testbench: $(or $(RELEASE_CHANGED),none)" \
	    | tee -a $@

# Both grades judge the same placement, each with its own constraints.
early: $(LAYOUT)/6_place.odb
	signoff run $(CONFIG) --early $(LAYOUT)/6_place.def --out $(BUILD)/signoff/early

early-120: $(LAYOUT)/6_place.odb
	signoff run $(CONFIG_120) --early $(LAYOUT)/6_place.def --out $(BUILD)/signoff/early_120

# The IR-drop feed points follow the strap settings and the die size, so
# each product has its own list. It is rebuilt and compared with the
# committed one.
SOURCES := signoff/$(TOP).sources.toml

sources:
	mkdir -p $(BUILD)/sources
	tclsh scripts/power_sources.tcl $(BUILD)/sources/$(TOP).sources.toml
	diff -u $(SOURCES) $(BUILD)/sources/$(TOP).sources.toml \
	    || { echo "$(SOURCES) is stale: copy $(BUILD)/sources/$(TOP).sources.toml over it"; exit 1; }

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# RTL and bench checks
ci-front:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# thebe_fbc is judged at 140 MHz through placement and early at both grades,
# the derivative at 120 MHz through placement. The front checks and the
# flow of each product are four lanes that run side by side.
CI_STEPS_fhd_front := ci-front
CI_STEPS_fhd_flow  := sources synth place check equiv early early-120
CI_STEPS_qhd_front := ci-front
CI_STEPS_qhd_flow  := sources synth place check equiv early
CI_LANES           := fhd_front fhd_flow qhd_front qhd_flow
CI_THREADS         := 5
LANE               ?= flow

# Every step runs even after a failure, so one run reports all of them.
ci-chain:
	@passed=0; failed=0; \
	for step in $(CI_STEPS_$(PRODUCT)_$(LANE)); do \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "ci: $(PRODUCT) $$step passed in $$((SECONDS - start)) s"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $(PRODUCT) $$step FAILED after $$((SECONDS - start)) s"; \
	    fi; \
	done; \
	test $$failed -eq 0

# Each lane logs to build/ci_LANE.log. The summary counts the steps of all
# lanes and fails if a lane ends without reporting all of its steps.
ci:
	@mkdir -p build; failed=0; pids=; \
	for lane in $(CI_LANES); do \
	    $(MAKE) --no-print-directory ci-chain PRODUCT=$${lane%_*} LANE=$${lane#*_} THREADS=$(CI_THREADS) \
	        > build/ci_$$lane.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	logs="$(CI_LANES:%=build/ci_%.log)"; \
	cat $$logs; \
	passed=$$(cat $$logs | grep -c '^ci: .* passed in' || true); \
	missed=$$(cat $$logs | grep -c '^ci: .* FAILED after' || true); \
	expected=$(words $(foreach lane,$(CI_LANES),$(CI_STEPS_$(lane)))); \
	if [ $$((passed + missed)) -ne $$expected ]; then missed=$$((expected - passed)); failed=1; fi; \
	echo "$$passed passed, $$missed failed"; \
	test $$failed -eq 0 && test $$missed -eq 0

# ----------------------------------------------------------------------------
# Hand-off views and timing reports
# ----------------------------------------------------------------------------

include flow/handoff.mk
include flow/reports.mk
include flow/flop_tau.mk

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# Included only while a change's patches and design file stand in ECO_DIR.
ECO_DIR ?= eco

ifneq ($(wildcard $(ECO_DIR)/design.json),)
include flow/metal_eco.mk
endif

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

# The floorplan and scan targets, held again on the routed layout.
check-final: $(LAYOUT)/9_final.odb
	tclsh scripts/check_floorplan.tcl $(LAYOUT)/9_final.def

# The README's picture is drawn from the final DEF at a small width.
README_PICTURE := doc/images/$(TOP)_layout.png

picture: $(LAYOUT)/9_final.odb flow/picture.tcl
	mkdir -p $(dir $(README_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=9_final PICTURE_FILE=$(CURDIR)/$(README_PICTURE) PICTURE_WIDTH=480 \
	    openroad -exit -no_init flow/picture.tcl > $(LAYOUT)/picture_readme.log 2>&1


# The spare groups, the planned trees and the shared SRAM tie cells marked
# on the final placement, drawn by the open tool's Python module.
MARKED_PICTURE := doc/images/$(TOP)_spares.png
PLATFORM_LEF   := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

picture-marked: $(LAYOUT)/9_final.odb scripts/marked_picture.py
	mkdir -p $(dir $(MARKED_PICTURE))
	$(PYTHON_EXE) scripts/marked_picture.py $(LAYOUT)/9_final.def $(MARKED_PICTURE) 720 \
	    $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_MASTERS:%=$(PLATFORM_LEF)/%.lef)

# The project's own scripts on the final layout, with the figures of the
# product's first configuration (thebe_fbc_140, or thebe_fbc_qhd).
OWN_CHECKS := check-final clock-tree-report crosstalk-report scan-shift xprop regfile-report area-by-stage \
              path-groups exception-cover power-breakdown sram-duty hold-correlation buffer-nets spare-report \
              spare-report-faults

# The scripts whose figures follow the grade run again with the 120 MHz
# constraints and sign-off run, into reports of their own. LAYOUT_GIVEN keeps
# the layout as it stands, since the synthesis stamp holds the constraints.
OWN_CHECKS_120 := regfile-report path-groups exception-cover power-breakdown sram-duty hold-correlation

GRADE_120 := LAYOUT_GIVEN=1 SDC_FUNC=$(CURDIR)/constraints/thebe_fbc_func.sdc \
             REPORTS=$(BUILD)/reports_120 REPORT_SIGNOFF=$(BUILD)/signoff/thebe_fbc \
             PATH_GROUP_SETUP_MIN=0.42 CORE_PERIOD=8.333 POWER_GOAL=43.1

# Each step prints one line with its verdict, which the sign-off target
# gathers. $(1) steps, $(2) extra make arguments
define run_own_checks
	@failed=0; \
	for step in $(1); do \
	    if $(MAKE) --no-print-directory $(2) $$step; then \
	        echo "own check $(TOP) $$step: PASS"; \
	    else \
	        echo "own check $(TOP) $$step: FAIL"; failed=1; \
	    fi; \
	done; \
	exit $$failed
endef

own-checks:
	$(call run_own_checks,$(OWN_CHECKS))

own-checks-120:
	test -n "$(CONFIG_120)" || { echo "$(TOP) has no 120 MHz grade of its own"; exit 1; }
	$(call run_own_checks,$(OWN_CHECKS_120),$(GRADE_120))

# Both products are synthesized one after the other and then laid out side
# by side on half the threads each, each in its own build folder. The
# sign-off runs follow one at a time, so that no two full runs share the
# machine's memory, and the own scripts of each configuration come last.
# Each configuration ends with one verdict line: its sign-off verdict and
# the own scripts that failed.
SIGNOFF_RUNS := thebe_fbc_140:build/signoff/thebe_fbc_140 thebe_fbc:build/signoff/thebe_fbc \
                thebe_fbc_qhd:build/qhd/signoff/thebe_fbc_qhd
HALF_THREADS := $(shell echo $$(( ($(THREADS) + 1) / 2 )))

signoff:
	@mkdir -p build/qhd; failed=0; \
	$(MAKE) --no-print-directory PRODUCT=fhd synth > build/synth_fhd.log 2>&1 \
	    || { echo "synthesis of thebe_fbc failed, see build/synth_fhd.log"; exit 1; }; \
	$(MAKE) --no-print-directory PRODUCT=qhd synth > build/qhd/synth_qhd.log 2>&1 \
	    || { echo "synthesis of thebe_fbc_qhd failed, see build/qhd/synth_qhd.log"; exit 1; }; \
	$(MAKE) --no-print-directory PRODUCT=fhd THREADS=$(HALF_THREADS) final gds > build/layout_fhd.log 2>&1 & fhd=$$!; \
	$(MAKE) --no-print-directory PRODUCT=qhd THREADS=$(HALF_THREADS) final gds > build/qhd/layout_qhd.log 2>&1 & qhd=$$!; \
	wait $$fhd || { failed=1; echo "layout of thebe_fbc failed, see build/layout_fhd.log"; }; \
	wait $$qhd || { failed=1; echo "layout of thebe_fbc_qhd failed, see build/qhd/layout_qhd.log"; }; \
	test $$failed -eq 0 || exit 1; \
	for run in $(SIGNOFF_RUNS); do \
	    IFS=: read name out <<< "$$run"; \
	    mkdir -p $$(dirname $$out); \
	    signoff run signoff/$$name.toml -j $(THREADS) --out $$out $(SIGNOFF_FLAGS) > $$out.log 2>&1 || true; \
	    echo "$$name: $$(tail -1 $$out.log)"; \
	done; \
	$(MAKE) --no-print-directory PRODUCT=fhd own-checks > build/own_checks_140.log 2>&1 || true; \
	$(MAKE) --no-print-directory PRODUCT=fhd own-checks-120 > build/own_checks_120.log 2>&1 || true; \
	$(MAKE) --no-print-directory PRODUCT=qhd own-checks > build/qhd/own_checks.log 2>&1 || true; \
	echo; \
	for entry in thebe_fbc_140:build/signoff/thebe_fbc_140.log:build/own_checks_140.log \
	             thebe_fbc:build/signoff/thebe_fbc.log:build/own_checks_120.log \
	             thebe_fbc_qhd:build/qhd/signoff/thebe_fbc_qhd.log:build/qhd/own_checks.log; do \
	    IFS=: read name log checks <<< "$$entry"; \
	    verdict=$$(grep -h -o '^SIGNOFF [A-Z]*' $$log | tail -1); \
	    verdict=$${verdict:-SIGNOFF ERROR (no verdict in $$log)}; \
	    passed=$$(grep -c '^own check .*: PASS$$' $$checks || true); \
	    missed=$$(grep '^own check .*: FAIL$$' $$checks | sed 's/^own check [a-z_0-9]* //; s/: FAIL$$//' \
	        | tr '\n' ' ' || true); \
	    if [ "$$verdict" = "SIGNOFF PASS" ] && [ -z "$$missed" ] && [ $$passed -gt 0 ]; then \
	        echo "$$name: PASS ($$verdict, $$passed own scripts passed)"; \
	    else \
	        failed=1; \
	        echo "$$name: FAIL ($$verdict, $$passed own scripts passed, failed: $${missed:-none})"; \
	    fi; \
	done; \
	exit $$failed

# The kit's extra DRC rules, which every run of the main configuration leaves
# out, on the final GDS in a run of its own.
drc-extra: gds
	signoff run $(CONFIG_DRC) --only drc --out $(BUILD)/signoff/drc_extra

clean:
	rm -rf $(SYNTH) $(LAYOUT) $(ECO) $(STAMPS) $(BUILD)/equiv $(BUILD)/signoff $(BUILD)/check_faults $(BUILD)/sources \
	    $(BUILD)/reports $(BUILD)/scan_shift $(BUILD)/xprop $(HANDOFF) $(HANDOFF_CHECK) $(HANDOFF_DOC)

# ----------------------------------------------------------------------------
# Proofs of surviving mutants
# ----------------------------------------------------------------------------

# Each folder of tests/cases/formal compares a module of rtl/ with a copy
# that holds a survivor of a mutant draw (runs/03_mutants.rst, section 7),
# or with its copy from an earlier release. The folder holds its miter, its
# proof.sby and one or both of two patches on one file of rtl/: mutant.patch
# and release.patch. proof.sby has a task for each product, and PRODUCT picks
# the one that runs. Each patch is applied to a copy of that file, whose
# module takes the suffix _mutant or _release, and the other files that the
# proof names come unchanged from rtl/, the present module among them.
# release.patch gives back the released file, with the later repairs of its
# module merged where there are any, and its copy must hash to the
# blob named on the patch's index line, so a patch that applies at an offset
# to a changed file is caught. A control of a release proof holds both
# patches and compares the released module with the changed one. A proof
# passes when SymbiYosys proves it within the limit, and a folder ending in
# _control, whose patch makes a change that a port sees, passes when the
# proof fails with a counterexample. Folders named release_* and the mutant
# folders, which end in a digit, must prove. A patch that does not apply
# exactly, an error, or a proof stopped at the limit fails the target.
PROOFS := $(notdir $(wildcard tests/cases/formal/*))

proofs: $(PROOFS:%=proof-%)
	@echo "proofs of $(TOP): all $(words $(PROOFS)) as expected"

proof-%:
	@folder=$(BUILD)/formal/$*; rm -rf $$folder; mkdir -p $$folder; \
	cp tests/cases/formal/$*/* $$folder/; \
	patches=$$(cd $$folder && ls mutant.patch release.patch 2> /dev/null || true); \
	[ -n "$$patches" ] || { echo "$* has no mutant.patch or release.patch"; exit 1; }; \
	for name in $$patches; do \
	    suffix=$${name%.patch}; \
	    target=$$(sed -n 's|^+++ b/rtl/\([^[:space:]]*\).*|\1|p' $$folder/$$name); \
	    [ $$(echo $$target | wc -w) -eq 1 ] && [ -f rtl/$$target ] \
	        || { echo "$* has no $$name on one file of rtl/"; exit 1; }; \
	    module=$${target%.sv}; copy=$$folder/$${module}_$$suffix.sv; \
	    (cd $$folder && patch -s -N --fuzz=0 -r - -o $$(basename $$copy) $(CURDIR)/rtl/$$target < $$name) \
	        || { echo "$*: $$name does not apply to rtl/$$target"; exit 1; }; \
	    ! cmp -s rtl/$$target $$copy || { echo "$*: $$name changes nothing"; exit 1; }; \
	    if [ $$suffix = release ]; then \
	        blob=$$(sed -n 's/^index [0-9a-f]*\.\.\([0-9a-f]*\).*/\1/p' $$folder/$$name); \
	        [ -n "$$blob" ] && [ "$$(git hash-object $$copy)" = "$$blob" ] \
	            || { echo "$*: release.patch does not give the blob on its index line"; exit 1; }; \
	    fi; \
	    sed -i "s/^module $$module\b/module $${module}_$$suffix/" $$copy; \
	    grep -q "^module $${module}_$$suffix\b" $$copy \
	        || { echo "$*: no module $$module in rtl/$$target"; exit 1; }; \
	done; \
	for file in $$(sed -n '/^\[files\]/,$$p' $$folder/proof.sby | tail -n +2); do \
	    [ -f $$folder/$$file ] || cp rtl/$$file $$folder/; \
	done; \
	start=$$SECONDS; \
	(cd $$folder && timeout -k 60 1800 sby -f proof.sby $(PRODUCT) > sby.log 2>&1) && rc=0 || rc=$$?; \
	seconds=$$((SECONDS - start)); \
	case $$rc in 0) result=proved;; 2) result=failed;; *) result="undecided (rc $$rc)";; esac; \
	case $*:$$result in \
	    *_control:failed) expected=yes;; \
	    *_control:*) expected=no;; \
	    *[0-9]:proved|release_*:proved) expected=yes;; \
	    *) expected=no;; \
	esac; \
	if [ $$expected = yes ]; then \
	    echo "$* ($(PRODUCT)) $$result in $$seconds s, as expected"; \
	else \
	    echo "$* ($(PRODUCT)) $$result in $$seconds s, NOT as expected, see $$folder/sby.log"; exit 1; \
	fi
