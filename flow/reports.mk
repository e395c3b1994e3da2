# ============================================================================
# reports.mk : path-group margins and exception coverage of the final layout
# ============================================================================

PYTHON_EXE ?= python3

.PHONY: path-groups exception-cover

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------

# Any of these can point at another run. CORNER in the parasitics path
# stands for the corner's full name.
REPORT_LAYOUT  ?= $(LAYOUT)
REPORT_SPEF    ?= $(BUILD)/signoff/thebe_fbc/parasitics/CORNER.spef
REPORT_SDC_DIR ?= constraints
REPORTS        ?= $(BUILD)/reports
REPORT_TIMEOUT ?= 900

REPORT_MODES   := func shift
REPORT_CORNERS := slow fast

corner_name = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
report_spef = $(subst CORNER,$(call corner_name,$(1)),$(REPORT_SPEF))
report_sdc  = $(REPORT_SDC_DIR)/thebe_fbc_$(1).sdc

# $(1) script, $(2) mode, $(3) corner, $(4) report file without extension
define run_timing_report
	rm -f $(4).txt $(4).tsv
	mkdir -p $(REPORTS)
	BUILD_DIR=$(abspath $(REPORT_LAYOUT)) TIMING_MODE=$(2) TIMING_CORNER=$(3) \
	TIMING_SPEF=$(abspath $(call report_spef,$(3))) TIMING_SDC=$(abspath $(call report_sdc,$(2))) \
	TIMING_REPORT=$(abspath $(4)).txt \
	    timeout $(REPORT_TIMEOUT) $(call run_layout,$(1),$(4).log) || { tail -20 $(4).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

# $(1) mode, $(2) corner
define path_group_rule
$(REPORTS)/path_groups_$(1)_$(2).tsv: $(REPORT_LAYOUT)/9_final.odb $(call report_spef,$(2)) \
                                      $(call report_sdc,$(1)) scripts/path_groups.tcl
	$$(call run_timing_report,scripts/path_groups.tcl,$(1),$(2),$(REPORTS)/path_groups_$(1)_$(2))
endef

$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),\
  $(eval $(call path_group_rule,$(mode),$(corner)))))

PATH_GROUP_TABLES := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),\
  $(REPORTS)/path_groups_$(mode)_$(corner).tsv))

path-groups: $(PATH_GROUP_TABLES) scripts/report_tables.py
	$(PYTHON_EXE) scripts/report_tables.py path-groups $(PATH_GROUP_TABLES) > $(REPORTS)/path_groups.rst
	cat $(REPORTS)/path_groups.rst

# ----------------------------------------------------------------------------
# Exception coverage
# ----------------------------------------------------------------------------

# Coverage does not depend on the corner, so the slow one is loaded.
# $(1) mode
define exception_rule
$(REPORTS)/exceptions_$(1).tsv: $(REPORT_LAYOUT)/9_final.odb $(call report_spef,slow) \
                                $(call report_sdc,$(1)) scripts/exception_cover.tcl
	$$(call run_timing_report,scripts/exception_cover.tcl,$(1),slow,$(REPORTS)/exceptions_$(1))
endef

$(foreach mode,$(REPORT_MODES),$(eval $(call exception_rule,$(mode))))

EXCEPTION_TABLES := $(foreach mode,$(REPORT_MODES),$(REPORTS)/exceptions_$(mode).tsv)

exception-cover: $(EXCEPTION_TABLES) scripts/report_tables.py
	$(PYTHON_EXE) scripts/report_tables.py exceptions $(EXCEPTION_TABLES) > $(REPORTS)/exceptions.rst
	cat $(REPORTS)/exceptions.rst
