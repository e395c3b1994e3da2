# ============================================================================
# sim.mk : Verilator and Poppy commands for the testbench runs
# ============================================================================

# The bench of another product or copy of the design runs with BENCH_DESIGN,
# BENCH_TB, BENCH_DIR and BENCH_RUNS given on make's command line. The top,
# its defines, the SRAM models, the runs and the clock period follow the
# design file.
ifeq ($(PRODUCT),qhd)
BENCH_DESIGN ?= design_qhd.json
else
BENCH_DESIGN ?= design.json
endif
BENCH_DIR     ?= $(BUILD)/bench
BENCH_TB      ?= tb
BENCH_SEED    ?= 1
BENCH_THREADS ?= 4

# $(1) Python expression on the design file d
design_value = $(shell python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print($(1))")

BENCH_TOP     := $(call design_value,d['top'])
BENCH_DEFINES := $(call design_value,' '.join(sorted(set(d.get('defines') or []) | set(d['bench'].get('defines') or []))))
BENCH_MACROS  := $(call design_value,' '.join(d['macros']))
BENCH_RTL     := $(call design_value,' '.join(d['files']))
BENCH_RUNS    ?= $(call design_value,' '.join(a.split()[0].split('=')[1] for a in d['bench']['plusargs']))
BENCH_CLOCK   ?= $(call design_value,d['clocks'][0]['period_ns'])
BENCH_PRODUCT := $(if $(filter FBC_QHD,$(BENCH_DEFINES)),qhd,fhd)

SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS    := $(BENCH_MACROS:%=$(SRAM_MODEL_DIR)/%.v) \
                  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_FILES := $(SRAM_MODELS) $(BENCH_TB)/cells/sg13g2_slgcp_1.v $(BENCH_RTL) \
               $(BENCH_TB)/fbc_reference_model.sv $(BENCH_TB)/thebe_fbc_tb.sv
BENCH_FLAGS := +define+FUNCTIONAL $(BENCH_DEFINES:%=+define+%)

# Plusargs of a run beyond +test, from its entry in the design file
bench_extra = $(call design_value,' '.join(' '.join(a.split()[1:]) for a in d['bench']['plusargs'] if a.split()[0] == '+test=$(1)'))

# A run passes when its last line, Verilator's own lines aside, is BENCH PASS.
bench_verdict = grep -v -e '^- ' -e '^%' $(1) | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: bench bench-build bench-4state bench-faults

# ----------------------------------------------------------------------------
# Verilator, two states from a random start
# ----------------------------------------------------------------------------

BENCH_BINARY := $(BENCH_DIR)/obj/thebe_fbc_tb

$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_DESIGN)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --x-assign unique --x-initial unique $(BENCH_FLAGS) \
	    --top-module thebe_fbc_tb -Mdir $(BENCH_DIR)/obj -o thebe_fbc_tb \
	    $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1

bench-build: $(BENCH_BINARY)

bench-%: $(BENCH_BINARY)
	@start=$$(date +%s.%N); \
	$(BENCH_BINARY) +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) \
	    +test=$* $(call bench_extra,$*) +seed=$(BENCH_SEED) +period_ns=$(BENCH_CLOCK) > $(BENCH_DIR)/$*.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if $(call bench_verdict,$(BENCH_DIR)/$*.log); then \
	    printf '%-14s PASS %6.2f s\n' $* $$seconds; \
	else \
	    printf '%-14s FAIL %6.2f s  see %s\n' $* $$seconds $(BENCH_DIR)/$*.log; exit 1; \
	fi

bench: $(BENCH_BINARY)
	@echo "$(BENCH_TOP): $(words $(BENCH_RUNS)) runs of $(BENCH_DESIGN) at $(BENCH_CLOCK) ns"; \
	failed=0; \
	for run in $(BENCH_RUNS); do $(MAKE) -s bench-$$run || failed=1; done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Poppy, four states
# ----------------------------------------------------------------------------

bench-4state:
	@mkdir -p $(BENCH_DIR); failed=0; \
	echo "$(BENCH_TOP): $(words $(BENCH_RUNS)) runs of $(BENCH_DESIGN) at $(BENCH_CLOCK) ns, four states"; \
	for run in $(BENCH_RUNS); do \
	    poppy sim $(BENCH_FLAGS) --top thebe_fbc_tb --threads 2 --seed $(BENCH_SEED) \
	        $(BENCH_FILES) +test=$$run $$(python3 -c "import json; [print(' '.join(a.split()[1:])) for a in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs'] if a.split()[0] == '+test=$$run']") \
	        +period_ns=$(BENCH_CLOCK) > $(BENCH_DIR)/4state_$$run.log 2>&1; \
	    if [ $$? -eq 0 ] && $(call bench_verdict,$(BENCH_DIR)/4state_$$run.log); then \
	        printf '%-14s PASS\n' $$run; \
	    else \
	        printf '%-14s FAIL  see %s\n' $$run $(BENCH_DIR)/4state_$$run.log; failed=1; \
	    fi; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Planted faults, Verilator
# ----------------------------------------------------------------------------

# Each fault is a patch on a copy of rtl/ under BENCH_DIR/faults, and passes
# when every run that its table row names fails. A row holds for one product
# (fhd or qhd) or for both, and a patch that does not apply exactly fails.
# FAULT_JOBS builds run at a time, each on BENCH_THREADS threads.
FAULTS_DIR   ?= tests/cases/faults
FAULTS_TABLE ?= $(FAULTS_DIR)/faults.txt
FAULT_JOBS   ?= 2
FAULT_NAMES  := $(shell awk -v p=$(BENCH_PRODUCT) '!/^\#/ && NF && ($$2 == p || $$2 == "both") && !seen[$$1]++ {print $$1}' $(FAULTS_TABLE) 2>/dev/null)

bench-faults:
	@test -n "$(FAULT_NAMES)" || { echo "no fault for $(BENCH_PRODUCT) listed in $(FAULTS_TABLE)"; exit 1; }
	@echo "$(BENCH_TOP): $(words $(FAULT_NAMES)) faults of $(FAULTS_TABLE)"
	@$(MAKE) -s -k -j $(FAULT_JOBS) $(FAULT_NAMES:%=bench-fault-%)

bench-fault-%:
	@folder=$(BENCH_DIR)/faults/$*; rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	patch -s -p1 --fuzz=0 -d $$folder < $(FAULTS_DIR)/$*.patch \
	    || { printf '%-24s FAILED, the patch does not apply\n' $*; exit 1; }; \
	python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); \
	    d['files'] = ['$$folder/' + f for f in d['files']]; json.dump(d, open('$$folder/design.json', 'w'))"; \
	$(MAKE) -s bench BENCH_DESIGN=$$folder/design.json BENCH_DIR=$$folder > $$folder/bench.txt 2>&1 || true; \
	failed=$$(awk '$$2 == "FAIL" {print $$1}' $$folder/bench.txt | tr '\n' ' '); \
	runs=$$(awk -v f=$* -v p=$(BENCH_PRODUCT) '$$1 == f && ($$2 == p || $$2 == "both") {print $$3}' $(FAULTS_TABLE) | tr ',' ' '); \
	missed=; [ -n "$$runs" ] || missed=" (no run named)"; \
	for run in $$runs; do case " $$failed " in *" $$run "*) ;; *) missed="$$missed $$run";; esac; done; \
	if [ -n "$$missed" ]; then printf '%-24s MISSED by%s, failed: %s\n' $* "$$missed" "$$failed"; exit 1; fi; \
	printf '%-24s caught, failed: %s\n' $* "$$failed"
