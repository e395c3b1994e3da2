# ============================================================================
# flop_tau.mk : metastability figures of the synchronizer flop
# ============================================================================

# The planted faults are a data edge that never meets setup and a missing
# model library, and each must stop the script without a number.
PYTHON_EXE    ?= python3
FLOP_TAU_DIR  ?= $(BUILD)/flop_tau
FLOP_TAU_JOBS ?= 4
FLOP_TAU_ARGS ?=

.PHONY: flop-tau flop-tau-faults

flop-tau: scripts/flop_tau.py
	$(PYTHON_EXE) scripts/flop_tau.py --out $(FLOP_TAU_DIR) --jobs $(FLOP_TAU_JOBS) $(FLOP_TAU_ARGS)

flop-tau-faults: scripts/flop_tau.py
	@for fault in late-d bad-model; do \
	    out=$(FLOP_TAU_DIR)_fault_$$fault; \
	    if $(PYTHON_EXE) scripts/flop_tau.py --out $$out --jobs $(FLOP_TAU_JOBS) \
	            --fault $$fault > $$out.log 2>&1; then \
	        echo "flop-tau-faults: planted fault $$fault gave numbers, see $$out.log"; exit 1; \
	    fi; \
	    grep -q 'flop_tau: FAILED' $$out.log || { cat $$out.log; exit 1; }; \
	    if grep -q 'tau ps' $$out.log; then echo "flop-tau-faults: $$fault printed a table"; exit 1; fi; \
	    echo "flop-tau-faults: $$fault caught: $$(grep 'flop_tau: FAILED' $$out.log)"; \
	done
