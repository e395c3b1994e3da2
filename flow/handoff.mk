# ============================================================================
# handoff.mk : hand-off views for the chip and their read-back
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_CHECK   := $(BUILD)/handoff_check
HANDOFF_FAULTS  := $(HANDOFF_CHECK)/faults
HANDOFF_DOC     := $(BUILD)/handoff_doc
HANDOFF_TIMEOUT := 900

CORNERS := slow fast
MODES   := func shift

# SDC_VIEWS, set by product, names the constraints of each mode and grade:
# for thebe_fbc the functional mode at 140 and 120 MHz, for the derivative
# at 120 MHz, and the shift mode. Each view takes the product's name
# (thebe_fbc_qhd_func.sdc from constraints/thebe_fbc_func.sdc).
HANDOFF_VIEWS := $(TOP).lef \
	$(foreach corner,$(CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
	$(foreach mode,$(SDC_VIEWS),$(TOP)_$(mode).sdc)
HANDOFF_TABLES := pins supply srams chains

# The derivative's tables stand in notes of their own.
HANDOFF_SDC_DIR    ?= constraints
HANDOFF_TABLE_NAME := $(if $(filter qhd,$(PRODUCT)),integration_qhd_,integration_)
HANDOFF_DOC_PREFIX ?= doc/$(HANDOFF_TABLE_NAME)

.PHONY: handoff handoff-check handoff-faults handoff-doc views

# ----------------------------------------------------------------------------
# Parasitics of the sign-off corners
# ----------------------------------------------------------------------------

# The final stage writes the nominal extraction beside its database.
$(VIEWS)/$(TOP)_%.spef: $(LAYOUT)/9_final.odb scripts/corner_spef.py
	mkdir -p $(VIEWS)
	$(PYTHON_EXE) scripts/corner_spef.py $* $(LAYOUT)/9_final.spef $@ | tee $(LAYOUT)/spef_$*.log

# ----------------------------------------------------------------------------
# Timing models and abstract
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own, from its own parasitics.
# The slow session also writes the abstract. These rules take the place of
# the views rule in backend.mk.
views: $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib

$(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib: $(VIEWS)/$(TOP)_%.lib: \
		$(LAYOUT)/9_final.odb $(VIEWS)/$(TOP)_%.spef flow/views.tcl $(BACKEND_COMMON)
	mkdir -p $(VIEWS)
	VIEW_CORNER=$* $(call run_layout,flow/views.tcl,$(LAYOUT)/views_$*.log)

$(VIEWS)/$(TOP).lef: $(VIEWS)/$(TOP)_slow.lib

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------

$(foreach mode,$(SDC_VIEWS),$(VIEWS)/$(TOP)_$(mode).sdc): $(VIEWS)/$(TOP)_%.sdc: \
		$(HANDOFF_SDC_DIR)/thebe_fbc_%.sdc $(LAYOUT)/9_final.odb scripts/write_handoff_sdc.tcl \
		$(foreach corner,$(CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) $(BACKEND_COMMON)
	HANDOFF_MODE=$* HANDOFF_SDC_DIR=$(abspath $(HANDOFF_SDC_DIR)) \
	    $(call run_layout,scripts/write_handoff_sdc.tcl,$(LAYOUT)/handoff_sdc_$*.log)

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# GDS, abstract, netlist, and the models, parasitics and constraints of
# every corner and mode, in one folder.
handoff: $(GDS) $(addprefix $(VIEWS)/,$(HANDOFF_VIEWS))
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(GDS) $(addprefix $(VIEWS)/,$(HANDOFF_VIEWS)) $(HANDOFF)/
	cp $(LAYOUT)/9_final.v $(HANDOFF)/$(TOP).v
	ls -l $(HANDOFF)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# $(1) corner, $(2) step (shift, flat or model), $(3) hand-off folder and
# $(4) work folder, both absolute
handoff_session = HANDOFF_DIR=$(3) CHECK_DIR=$(4) \
	FLAT_RESULTS=$(CURDIR)/$(HANDOFF_CHECK)/flat_$(1).tsv CHECK_CORNER=$(1) CHECK_STEP=$(2) \
	timeout $(HANDOFF_TIMEOUT) $(call run_layout,scripts/check_handoff.tcl,$(4)/$(2)_$(1).log) < /dev/null

# Flat timing of the netlist in both modes comes first at each corner, and
# the model is then read back against the functional one. The fault test
# and the generated tables of the integration notes follow.
handoff-check: handoff
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	@failed=0; \
	for corner in $(CORNERS); do \
	    for step in shift flat; do \
	        if ! $(call handoff_session,$$corner,$${step},$(CURDIR)/$(HANDOFF),$(CURDIR)/$(HANDOFF_CHECK)); then \
	            echo "FAIL $$step timing at $$corner:"; tail -5 $(HANDOFF_CHECK)/$${step}_$$corner.log || true; \
	            failed=1; continue 2; \
	        fi; \
	        tail -1 $(HANDOFF_CHECK)/$${step}_$$corner.log; \
	    done; \
	    $(call handoff_session,$$corner,model,$(CURDIR)/$(HANDOFF),$(CURDIR)/$(HANDOFF_CHECK)) || failed=1; \
	    grep -E '^(PASS|FAIL|check_handoff)' $(HANDOFF_CHECK)/model_$$corner.log \
	        || tail -5 $(HANDOFF_CHECK)/model_$$corner.log || true; \
	done; \
	test $$failed -eq 0
	$(MAKE) --no-print-directory handoff-faults
	$(MAKE) --no-print-directory handoff-doc

# Each planted fault is read back in a folder of its own, and every run
# must fail with the expected check.
handoff-faults:
	rm -rf $(HANDOFF_FAULTS)
	tclsh scripts/check_handoff_faults.tcl plant $(HANDOFF) $(HANDOFF_FAULTS)
	@while read fault corner expected step; do \
	    folder=$(CURDIR)/$(HANDOFF_FAULTS)/$$fault; \
	    if $(call handoff_session,$$corner,$${step},$$folder,$$folder); then status=0; else status=$$?; fi; \
	    if [ -f $$folder/$${step}_$$corner.log ]; then mv $$folder/$${step}_$$corner.log $$folder/check.log; fi; \
	    echo $$status > $$folder/status; \
	done < $(HANDOFF_FAULTS)/faults.txt
	tclsh scripts/check_handoff_faults.tcl judge $(HANDOFF_FAULTS)

# ----------------------------------------------------------------------------
# Tables of the integration notes
# ----------------------------------------------------------------------------

# The tables are rebuilt from the hand-off abstract, the final DEF and the
# scan chains, and compared with the committed ones.
handoff-doc: $(VIEWS)/$(TOP).lef $(LAYOUT)/9_final.odb scripts/integration_tables.tcl
	rm -rf $(HANDOFF_DOC)
	mkdir -p $(HANDOFF_DOC)
	tclsh scripts/integration_tables.tcl $(VIEWS)/$(TOP).lef $(LAYOUT)/9_final.def \
	    $(LAYOUT)/scan_chains.txt $(HANDOFF_DOC)
	@stale=0; \
	for table in $(HANDOFF_TABLES); do \
	    diff -u $(HANDOFF_DOC_PREFIX)$$table.rst $(HANDOFF_DOC)/$(HANDOFF_TABLE_NAME)$$table.rst || { \
	        echo "$(HANDOFF_DOC_PREFIX)$$table.rst is stale: copy $(HANDOFF_DOC)/$(HANDOFF_TABLE_NAME)$$table.rst over it"; \
	        stale=1; }; \
	done; \
	test $$stale -eq 0
