# ============================================================================
# reports.mk : path-group margins, exception coverage, power by part, SRAM
#              duty, hold correlation and spare cells of the final layout
# ============================================================================

PYTHON_EXE ?= python3

.PHONY: path-groups exception-cover power-breakdown buffer-nets sram-duty hold-correlation \
        spare-report spare-report-faults congestion clock-tree-report clock-nets insertion-report \
        clock-activity

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------

# Any of these can point at another run. CORNER in the parasitics path
# stands for the corner's full name. The path groups and the exception
# cover can also judge a placed stage (REPORT_STAGE=6_place REPORT_SPEF=),
# on the placement estimate.
REPORT_LAYOUT  ?= $(LAYOUT)
REPORT_STAGE   ?= 9_final
REPORT_SIGNOFF ?= $(BUILD)/signoff/thebe_fbc_140
REPORT_SPEF    ?= $(REPORT_SIGNOFF)/parasitics/CORNER.spef
REPORT_SDC_DIR ?= constraints
REPORTS        ?= $(BUILD)/reports
REPORT_TIMEOUT ?= 900

REPORT_MODES   := func shift
REPORT_CORNERS := slow fast

corner_name = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
report_spef = $(subst CORNER,$(call corner_name,$(1)),$(REPORT_SPEF))
report_sdc  = $(if $(filter func,$(1)),$(SDC_FUNC),$(REPORT_SDC_DIR)/thebe_fbc_$(1).sdc)

# $(1) script, $(2) mode, $(3) corner, $(4) report file without extension
define run_timing_report
	rm -f $(4).txt $(4).tsv
	mkdir -p $(REPORTS)
	BUILD_DIR=$(abspath $(REPORT_LAYOUT)) TIMING_STAGE=$(REPORT_STAGE) TIMING_MODE=$(2) TIMING_CORNER=$(3) \
	TIMING_SPEF=$(abspath $(call report_spef,$(3))) TIMING_SDC=$(abspath $(call report_sdc,$(2))) \
	TIMING_REPORT=$(abspath $(4)).txt \
	    timeout $(REPORT_TIMEOUT) $(call run_layout,$(1),$(4).log) || { tail -20 $(4).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

# $(1) mode, $(2) corner
define path_group_rule
$(REPORTS)/path_groups_$(1)_$(2).tsv: $(REPORT_LAYOUT)/$(REPORT_STAGE).odb $(call report_spef,$(2)) \
                                      $(call report_sdc,$(1)) scripts/path_groups.tcl
	$$(call run_timing_report,scripts/path_groups.tcl,$(1),$(2),$(REPORTS)/path_groups_$(1)_$(2))
endef

$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),\
  $(eval $(call path_group_rule,$(mode),$(corner)))))

PATH_GROUP_TABLES := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),\
  $(REPORTS)/path_groups_$(mode)_$(corner).tsv))

# Every group of the functional mode at the slow corner keeps 5% of the
# period (Specification, section 9.7); the table's script fails below it.
PATH_GROUP_SETUP_MIN ?= 0.36

path-groups: $(PATH_GROUP_TABLES) scripts/report_tables.py
	$(PYTHON_EXE) scripts/report_tables.py path-groups $(PATH_GROUP_TABLES) > $(REPORTS)/path_groups.rst
	cat $(REPORTS)/path_groups.rst
	$(PYTHON_EXE) scripts/report_tables.py setup-bar $(PATH_GROUP_SETUP_MIN) \
	    $(REPORTS)/path_groups_func_slow.tsv | tee $(REPORTS)/path_groups_bar.txt

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Skew, insertion and SRAM advance against the targets of section 11, from
# the clock-tree stage's report and on the final layout with the sign-off
# run's slow extraction. Either view may miss a target.
clock-tree-report: $(REPORT_LAYOUT)/7_cts.odb $(REPORT_LAYOUT)/9_final.odb $(call report_spef,slow) \
                   scripts/clock_tree_report.tcl
	mkdir -p $(REPORTS)
	rm -f $(REPORTS)/clock_tree.rpt
	BUILD_DIR=$(abspath $(REPORT_LAYOUT)) CLOCK_SPEF=$(abspath $(call report_spef,slow)) \
	CLOCK_REPORT=$(abspath $(REPORTS))/clock_tree.rpt \
	    $(call run_layout,scripts/clock_tree_report.tcl,$(REPORTS)/clock_tree_report.log) \
	    || { cat $(REPORTS)/clock_tree.rpt 2>/dev/null || tail -20 $(REPORTS)/clock_tree_report.log; exit 1; }
	cat $(REPORTS)/clock_tree.rpt

# Clock insertion delay of the final layout at the slow, typical and fast
# corners, each in a session of its own with the sign-off run's extraction
# of that corner, and the arrival at the reference pins from which the
# hand-off constraints count the port delays (integration notes, section 4).
INSERTION_CORNERS := slow typ fast
insertion_spef = $(subst CORNER,$(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m40C)),$(REPORT_SPEF))

insertion-report: $(REPORT_LAYOUT)/9_final.odb $(VIEWS)/$(TOP)_func.sdc scripts/insertion_report.tcl \
                  $(foreach corner,$(INSERTION_CORNERS),$(call insertion_spef,$(corner)))
	mkdir -p $(REPORTS)
	rm -f $(REPORTS)/insertion_*.tsv $(REPORTS)/insertion.txt
	$(foreach corner,$(INSERTION_CORNERS),\
	BUILD_DIR=$(abspath $(REPORT_LAYOUT)) INSERTION_CORNER=$(corner) \
	INSERTION_SPEF=$(abspath $(call insertion_spef,$(corner))) \
	INSERTION_HANDOFF_SDC=$(abspath $(VIEWS)/$(TOP)_func.sdc) \
	INSERTION_OUT=$(abspath $(REPORTS))/insertion_$(corner).tsv \
	    $(call run_layout,scripts/insertion_report.tcl,$(REPORTS)/insertion_$(corner).log) \
	    || { tail -20 $(REPORTS)/insertion_$(corner).log; exit 1; };)
	cat $(foreach corner,$(INSERTION_CORNERS),$(REPORTS)/insertion_$(corner).tsv) | tee $(REPORTS)/insertion.txt

# Each core clock net at the clock-tree stage on the placement estimate
# against the final layout with the sign-off run's slow extraction: class,
# routed layers, stage delays, and the nets that make the latest registers
# late (run record 16).
CLOCK_NETS := $(REPORTS)/clock_nets

clock-nets: $(REPORT_LAYOUT)/7_cts.odb $(REPORT_LAYOUT)/9_final.odb $(REPORT_LAYOUT)/9_final.def \
            $(call report_spef,slow) scripts/clock_net_compare.tcl scripts/clock_net_table.py
	mkdir -p $(REPORTS)
	rm -f $(CLOCK_NETS)_*.tsv $(CLOCK_NETS).txt
	BUILD_DIR=$(abspath $(REPORT_LAYOUT)) CLOCK_STAGE=7_cts CLOCK_SPEF= \
	CLOCK_NETS_OUT=$(abspath $(CLOCK_NETS))_tree.tsv \
	    $(call run_layout,scripts/clock_net_compare.tcl,$(CLOCK_NETS)_tree.log)
	BUILD_DIR=$(abspath $(REPORT_LAYOUT)) CLOCK_STAGE=9_final CLOCK_SPEF=$(abspath $(call report_spef,slow)) \
	CLOCK_NETS_OUT=$(abspath $(CLOCK_NETS))_final.tsv \
	    $(call run_layout,scripts/clock_net_compare.tcl,$(CLOCK_NETS)_final.log)
	$(PYTHON_EXE) scripts/clock_net_table.py $(CLOCK_NETS)_tree.tsv $(CLOCK_NETS)_final.tsv \
	    $(REPORT_LAYOUT)/9_final.def $(CLOCK_NETS).txt

# ----------------------------------------------------------------------------
# Congestion of a placed stage
# ----------------------------------------------------------------------------

# Global routes of the placed stage on the full and the derated track
# capacity, with their overflow by region, the nets across the pixel column
# and the row channels' mouths, and a map. The target fails if the full
# capacity has an edge over it.
CONGESTION_STAGE ?= 6_place
CONGESTION_DIR   ?= $(LAYOUT)/congestion

congestion: $(LAYOUT)/$(CONGESTION_STAGE).odb scripts/place_congestion.tcl scripts/congestion_map.py
	mkdir -p $(CONGESTION_DIR)
	CONGESTION_STAGE=$(CONGESTION_STAGE) CONGESTION_DIR=$(abspath $(CONGESTION_DIR)) \
	    $(call run_layout,scripts/place_congestion.tcl,$(CONGESTION_DIR)/route.log)
	$(PYTHON_EXE) scripts/congestion_map.py $(CONGESTION_DIR) | tee $(CONGESTION_DIR)/congestion.rpt

# ----------------------------------------------------------------------------
# Exception coverage
# ----------------------------------------------------------------------------

# Coverage does not depend on the corner, so the slow one is loaded.
# $(1) mode
define exception_rule
$(REPORTS)/exceptions_$(1).tsv: $(REPORT_LAYOUT)/$(REPORT_STAGE).odb $(call report_spef,slow) \
                                $(call report_sdc,$(1)) scripts/exception_cover.tcl
	$$(call run_timing_report,scripts/exception_cover.tcl,$(1),slow,$(REPORTS)/exceptions_$(1))
endef

$(foreach mode,$(REPORT_MODES),$(eval $(call exception_rule,$(mode))))

EXCEPTION_TABLES := $(foreach mode,$(REPORT_MODES),$(REPORTS)/exceptions_$(mode).tsv)

exception-cover: $(EXCEPTION_TABLES) scripts/report_tables.py
	$(PYTHON_EXE) scripts/report_tables.py exceptions $(EXCEPTION_TABLES) > $(REPORTS)/exceptions.rst
	cat $(REPORTS)/exceptions.rst

# ----------------------------------------------------------------------------
# Power by part
# ----------------------------------------------------------------------------

# The sign-off command's power of each instance, sorted by part on the final
# database, against the goal of the sign-off configuration (Specification,
# section 9.7).
POWER_GOAL ?= $(if $(filter qhd,$(PRODUCT)),46.4,50.1)

power-breakdown: $(REPORT_LAYOUT)/9_final.odb $(REPORT_SIGNOFF)/power/instances.tsv \
                 scripts/power_breakdown.tcl
	mkdir -p $(REPORTS)
	BUILD_DIR=$(abspath $(REPORT_LAYOUT)) POWER_TSV=$(abspath $(REPORT_SIGNOFF))/power/instances.tsv \
	POWER_REPORT=$(abspath $(REPORTS))/power_breakdown.txt POWER_GOAL=$(POWER_GOAL) \
	    $(call run_layout,scripts/power_breakdown.tcl,$(REPORTS)/power_breakdown.log)
	cat $(REPORTS)/power_breakdown.txt

# ----------------------------------------------------------------------------
# Placement and repair buffers by net
# ----------------------------------------------------------------------------

# A metal-only change has only its final stage.
BUFFER_STAGES ?= 6_place 9_final

buffer-nets: $(foreach stage,$(BUFFER_STAGES),$(REPORT_LAYOUT)/$(stage).odb) scripts/buffer_nets.tcl
	mkdir -p $(REPORTS)
	for stage in $(BUFFER_STAGES); do \
	    BUILD_DIR=$(abspath $(REPORT_LAYOUT)) BUFFER_STAGE=$$stage \
	    BUFFER_REPORT=$(abspath $(REPORTS))/buffer_nets_$$stage.txt \
	        $(call run_layout,scripts/buffer_nets.tcl,$(REPORTS)/buffer_nets_$$stage.log) || exit 1; \
	    cat $(REPORTS)/buffer_nets_$$stage.txt; \
	done

# ----------------------------------------------------------------------------
# SRAM duty
# ----------------------------------------------------------------------------

# The workload's inputs are those of the product's design file, pixels
# first and beats second.
DESIGN_FILE     := $(if $(filter qhd,$(PRODUCT)),design_qhd.json,design.json)
WORKLOAD_INPUTS := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['bench']['data']))")

# Clock period of the sign-off run's workload
CORE_PERIOD ?= 7.143

sram-duty: $(REPORT_SIGNOFF)/activity/activity.tcl $(REPORT_SIGNOFF)/report.json \
           $(WORKLOAD_INPUTS) scripts/sram_duty.py
	mkdir -p $(REPORTS)
	$(PYTHON_EXE) scripts/sram_duty.py $(REPORT_SIGNOFF)/activity/activity.tcl \
	    $(REPORT_SIGNOFF)/report.json $(WORKLOAD_INPUTS) $(CORE_PERIOD) > $(REPORTS)/sram_duty.txt \
	    || { cat $(REPORTS)/sram_duty.txt; exit 1; }
	cat $(REPORTS)/sram_duty.txt

# ----------------------------------------------------------------------------
# Hold: the layout's extraction against sign-off's
# ----------------------------------------------------------------------------

# Each mode at the fast corner, once with the flow's final SPEF scaled to
# the fast corner as the hold ECO reads it (a window of 0.5 ns) and once with
# sign-off's (0.3 ns). The comparison gives the hold ECO's aim.
# $(1) mode, $(2) source (flow or signoff), $(3) SPEF, $(4) window
define hold_endpoint_rule
$(REPORTS)/hold_$(1)_$(2).tsv: $(REPORT_LAYOUT)/9_final.odb $(3) $(call report_sdc,$(1)) \
                                scripts/hold_endpoints.tcl
	mkdir -p $(REPORTS)
	BUILD_DIR=$(abspath $(REPORT_LAYOUT)) HOLD_MODE=$(1) HOLD_SPEF=$(abspath $(3)) \
	HOLD_WINDOW=$(4) HOLD_OUT=$(abspath $(REPORTS))/hold_$(1)_$(2).tsv \
	    timeout $(REPORT_TIMEOUT) $(call run_layout,scripts/hold_endpoints.tcl,$(REPORTS)/hold_$(1)_$(2).log) \
	    || { tail -20 $(REPORTS)/hold_$(1)_$(2).log; exit 1; }
endef

$(REPORTS)/9_final_fast.spef: $(REPORT_LAYOUT)/9_final.spef scripts/corner_spef.py
	mkdir -p $(REPORTS)
	$(PYTHON_EXE) scripts/corner_spef.py fast $< $@

$(foreach mode,$(REPORT_MODES),\
  $(eval $(call hold_endpoint_rule,$(mode),flow,$(REPORTS)/9_final_fast.spef,0.5)) \
  $(eval $(call hold_endpoint_rule,$(mode),signoff,$(call report_spef,fast),0.3)))

# The ECO's aim, as flow/eco.tcl sets it
HOLD_AIM := $(shell sed -n 's/.*setting_from_env HOLD_TARGET \([0-9.]*\).*/\1/p' flow/eco.tcl)

hold-correlation: $(foreach mode,$(REPORT_MODES),$(REPORTS)/hold_$(mode)_flow.tsv \
                  $(REPORTS)/hold_$(mode)_signoff.tsv) scripts/hold_correlation.py flow/eco.tcl
	$(PYTHON_EXE) scripts/hold_correlation.py "$(HOLD_AIM)" $(REPORTS)/hold_correlation.txt \
	    $(foreach mode,$(REPORT_MODES),$(mode):$(REPORTS)/hold_$(mode)_flow.tsv:$(REPORTS)/hold_$(mode)_signoff.tsv)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# SPARE_USED names the stage report of a metal-only change, whose used
# spares are then checked as wired and counted apart. REPORT_STAGE=6_place
# judges the placed spares, where the clock and leaf checks cannot pass yet.
SPARE_INPUTS    := $(REPORT_LAYOUT)/$(REPORT_STAGE).odb scripts/spare_report.tcl flow/spare_plan.tcl \
                   scripts/spare_budget.py flow/metal_eco.tcl
SPARE_FAULT_DIR ?= $(BUILD)/spare_faults
SPARE_USED      ?=

# The wire that each spare master may drive (section 15.6) follows the clk
# period and bar of the product's fastest grade, as the plan gives them:
# 7.143 ns and 0.36 ns for thebe_fbc, 8.333 ns and 0.42 ns for the
# derivative.
SPARE_BUDGET_CLOCK ?= $(shell tclsh <<< 'source flow/spare_plan.tcl; puts [dict get $$SPARE_BUDGET_CLOCK $(PRODUCT)]')
SPARE_LIBERTY      := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# $(1) folder of the budget
define spare_budget
	test -n "$(SPARE_BUDGET_CLOCK)" || { echo "no clk period and bar for $(PRODUCT) in flow/spare_plan.tcl"; exit 1; }
	mkdir -p $(1)
	$(PYTHON_EXE) scripts/spare_budget.py $(SPARE_LIBERTY) $(1)/spare_budget.tcl $(SPARE_BUDGET_CLOCK) \
	    > $(1)/spare_budget.txt
endef

spare-report: $(SPARE_INPUTS)
	rm -f $(REPORTS)/spare_report.txt
	$(call spare_budget,$(REPORTS))
	BUILD_DIR=$(abspath $(REPORT_LAYOUT)) SPARE_STAGE=$(REPORT_STAGE) SPARE_BUDGET=$(abspath $(REPORTS))/spare_budget.tcl \
	SPARE_REPORT=$(abspath $(REPORTS))/spare_report.txt SPARE_USED=$(SPARE_USED) \
	    $(call run_layout,scripts/spare_report.tcl,$(REPORTS)/spare_report.log) \
	    || { cat $(REPORTS)/spare_report.txt 2>/dev/null || tail -20 $(REPORTS)/spare_report.log; exit 1; }
	cat $(REPORTS)/spare_report.txt $(REPORTS)/spare_budget.txt

# Each fault is planted in a copy of the stage's database in a folder of its
# own, and the report runs there. The fault none is the unmodified layout.
# The copies are deleted after the run, since each takes about 90 MB.
spare-report-faults: $(SPARE_INPUTS) scripts/spare_report_faults.tcl
	rm -rf $(SPARE_FAULT_DIR)
	$(call spare_budget,$(SPARE_FAULT_DIR))
	for fault in $$(tclsh scripts/spare_report_faults.tcl list); do \
	    folder=$(abspath $(SPARE_FAULT_DIR))/$$fault; \
	    layout=$$folder; \
	    mkdir -p $$folder; \
	    cp $(SPARE_FAULT_DIR)/spare_budget.tcl $$folder/spare_budget.tcl; \
	    if [ $$fault = none ]; then \
	        layout=$(abspath $(REPORT_LAYOUT)); \
	    elif ! BUILD_DIR=$(abspath $(REPORT_LAYOUT)) SPARE_STAGE=$(REPORT_STAGE) SPARE_BUDGET=$$folder/spare_budget.tcl \
	            SPARE_FAULT=$$fault SPARE_FAULT_DB=$$folder/$(REPORT_STAGE).odb \
	            $(call run_layout,scripts/spare_report_faults.tcl,$$folder/plant.log); then \
	        continue; \
	    fi; \
	    if BUILD_DIR=$$layout SPARE_STAGE=$(REPORT_STAGE) SPARE_BUDGET=$$folder/spare_budget.tcl \
	            SPARE_REPORT=$$folder/spare_report.txt \
	            $(call run_layout,scripts/spare_report.tcl,$$folder/spare_report.log); then \
	        echo 0 > $$folder/status; \
	    else \
	        echo $$? > $$folder/status; \
	    fi; \
	    rm -f $$folder/$(REPORT_STAGE).odb; \
	done
	tclsh scripts/spare_report_faults.tcl judge $(SPARE_FAULT_DIR)

# ----------------------------------------------------------------------------
# Clocked and loading cycles
# ----------------------------------------------------------------------------

# The bench's workload runs on the final netlist with a VCD of its nets, and
# every clock gate and group of free-running registers is shown with the
# fraction of cycles in which its registers are clocked, the fraction in
# which one of them takes a new value, and their power from the sign-off
# run's power check. The cycles do not depend on the grade.
CLOCK_ACTIVITY := $(BUILD)/clock_activity

$(CLOCK_ACTIVITY)/workload.vcd: $(REPORT_LAYOUT)/9_final.odb scripts/clock_activity.py
	rm -rf $(CLOCK_ACTIVITY)
	$(PYTHON_EXE) scripts/clock_activity.py prepare $(REPORT_LAYOUT)/9_final.v $(CLOCK_ACTIVITY) \
	    $(SRAM_MASTERS:%=--sram %)
	$(call run_workload_vcd,$(CLOCK_ACTIVITY),clock_activity_top,$(RTL_DEFINES),$(CORE_PERIOD))

clock-activity: $(CLOCK_ACTIVITY)/workload.vcd $(REPORT_SIGNOFF)/power/instances.tsv
	mkdir -p $(REPORTS)
	$(PYTHON_EXE) scripts/clock_activity.py $(REPORT_LAYOUT)/9_final.v $(CLOCK_ACTIVITY)/workload.vcd \
	    $(REPORT_SIGNOFF)/power/instances.tsv --title $(notdir $(REPORT_SIGNOFF)) \
	    --tsv $(REPORTS)/clock_activity.tsv > $(REPORTS)/clock_activity.txt
	head -60 $(REPORTS)/clock_activity.txt
	tail -4 $(REPORTS)/clock_activity.txt
