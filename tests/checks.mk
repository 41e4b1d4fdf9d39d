# Reset and survivor latency checks

# Simulate reset in four states on both netlists, which this may synthesize first
reset-sim: $(BUILD)/ime_engine/1_synth.v $(BUILD)/wendover_ime/1_synth.v
	TOP_NETLIST=$(BUILD)/wendover_ime/1_synth.v ENGINE_NETLIST=$(BUILD)/ime_engine/1_synth.v tests/reset/run.sh netlist

# Simulate reset on the RTL, which Icarus 13 cannot yet compile for the engine
reset-sim-rtl:
	tests/reset/run.sh rtl

# Check that no reset's assertion reaches another clock domain before a clock edge of that domain
# Nothing is built here, so a missing netlist fails the check rather than starting the flow.
RESET_NETLIST ?= $(BUILD)/wendover_ime/1_synth.v
reset-domains:
	NETLIST=$(RESET_NETLIST) sta -no_init -no_splash -threads 2 -exit tests/reset/check_reset_domains.tcl

# Measure the survivor latency of every pass
latency:
	tests/latency/run.sh

# Floorplan and scan targets of one level: make targets LEVEL=wendover_ime
TARGETS_ODB ?= $(BUILD)/$(LEVEL)/3_3_place_gp.odb
targets:
	LEVEL=$(LEVEL) ODB=$(TARGETS_ODB) openroad -no_init -no_splash -threads 1 -exit tests/check_targets.tcl

# Run the target check on copies of the placed top, each with one fault, all of which it must fail,
# and on copies named targets_clean_*, each with a change that keeps every target, which it must pass
TARGETS_CASES_ODB ?= $(BUILD)/wendover_ime/3_3_place_gp.odb
TARGETS_CASES_OUT ?= $(BUILD)/checks/targets
targets-cases:
	@mkdir -p $(TARGETS_CASES_OUT)
	@failed=0; \
	for script in tests/cases/targets_*.tcl; do \
	    name=$$(basename $$script .tcl); \
	    log=$(TARGETS_CASES_OUT)/$$name.log; \
	    echo "=== $$name"; \
	    if ! ODB=$(TARGETS_CASES_ODB) OUT=$(TARGETS_CASES_OUT)/$$name.odb \
	        openroad -no_init -no_splash -threads 1 -exit $$script > $$log 2>&1; then \
	        tail -n 5 $$log; echo "$$name: FAIL, the case was not made"; failed=1; continue; \
	    fi; \
	    LEVEL=wendover_ime ODB=$(TARGETS_CASES_OUT)/$$name.odb \
	        openroad -no_init -no_splash -threads 1 -exit tests/check_targets.tcl >> $$log 2>&1; \
	    status=$$?; \
	    grep -E "^(FAIL|[0-9]+ targets missed)" $$log; \
	    if [[ $$name == targets_clean_* ]]; then \
	        if [ $$status -eq 0 ] && grep -q "^0 targets missed" $$log; then echo "$$name: passed, as it must"; \
	        else echo "$$name: FAIL, the check missed a target that the case keeps"; failed=1; fi; \
	    elif [ $$status -ne 0 ] && grep -q "^FAIL  [a-z_0-9]*:" $$log && ! grep -qE "^FAIL  (input|database|level):" $$log; then \
	        echo "$$name: caught"; \
	    else \
	        echo "$$name: FAIL, the check did not miss a target"; failed=1; \
	    fi; \
	done; \
	exit $$failed

.PHONY: reset-sim reset-sim-rtl reset-domains latency targets targets-cases
