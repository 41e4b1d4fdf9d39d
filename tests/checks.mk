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

# Sign-off's rtl check on a copy of the top's final database with every scan input tied low
# On the stitched netlist the check finds registers that differ from the RTL, although its
# comparison holds scan_en at 0; the copy differs from the final database in its scan inputs
# alone, and the check's verdict on it stands in (signoff/pending, runs/027). The configuration
# is sign-off's own, with the copy named as the final database.
RTL_UNSTITCHED_ODB ?= $(BUILD)/wendover_ime/6_final.odb
RTL_UNSTITCHED_OUT ?= $(BUILD)/checks/rtl_unstitched
rtl_unstitched_check = sed -e 's|^odb = .*|odb = "$(2)"|' signoff/wendover_ime.toml > $(RTL_UNSTITCHED_OUT)/$(1).toml && \
    signoff run $(RTL_UNSTITCHED_OUT)/$(1).toml --only rtl --out $(RTL_UNSTITCHED_OUT)/$(1)
rtl-unstitched:
	@mkdir -p $(RTL_UNSTITCHED_OUT)
	IN=$(RTL_UNSTITCHED_ODB) OUT=$(RTL_UNSTITCHED_OUT)/final.odb \
	    openroad -no_init -no_splash -threads 1 -exit tests/tie_scan_inputs.tcl > $(RTL_UNSTITCHED_OUT)/tie.log 2>&1 || \
	    { tail -n 5 $(RTL_UNSTITCHED_OUT)/tie.log; exit 1; }
	grep "^Scan inputs tied low" $(RTL_UNSTITCHED_OUT)/tie.log
	$(call rtl_unstitched_check,wendover_ime_unstitched,$(RTL_UNSTITCHED_OUT)/final.odb)

# The same on a copy with one register's data input inverted, which the check must fail
rtl-unstitched-cases:
	@mkdir -p $(RTL_UNSTITCHED_OUT)
	test -f $(RTL_UNSTITCHED_OUT)/final.odb || { echo "Run make rtl-unstitched first"; exit 1; }
	IN=$(RTL_UNSTITCHED_OUT)/final.odb OUT=$(RTL_UNSTITCHED_OUT)/inverted.odb \
	    openroad -no_init -no_splash -threads 1 -exit tests/cases/rtl_unstitched_inverted.tcl > $(RTL_UNSTITCHED_OUT)/inverted.log 2>&1 || \
	    { tail -n 5 $(RTL_UNSTITCHED_OUT)/inverted.log; exit 1; }
	@if $(call rtl_unstitched_check,wendover_ime_inverted,$(RTL_UNSTITCHED_OUT)/inverted.odb) > $(RTL_UNSTITCHED_OUT)/inverted_check.log 2>&1; then \
	    cat $(RTL_UNSTITCHED_OUT)/inverted_check.log; echo "rtl_unstitched_inverted: FAIL, the check passed a changed register"; exit 1; \
	elif grep -q "^FAIL  rtl" $(RTL_UNSTITCHED_OUT)/inverted_check.log; then \
	    grep -A3 "^FAIL  rtl" $(RTL_UNSTITCHED_OUT)/inverted_check.log; echo "rtl_unstitched_inverted: caught"; \
	else \
	    cat $(RTL_UNSTITCHED_OUT)/inverted_check.log; echo "rtl_unstitched_inverted: FAIL, the check did not run"; exit 1; \
	fi

.PHONY: reset-sim reset-sim-rtl reset-domains latency targets targets-cases rtl-unstitched rtl-unstitched-cases
