# Static IR drop and flat timing

# Static IR drop of both levels in each mode
# The top takes each engine's power from the engine's run, so the engine goes first, and the last
# step adds the engine's drop to the top's at the engine. Both read the routed databases unless told
# otherwise, and extract them when no SPEF is given.
IR_ENGINE_ODB ?= $(BUILD)/ime_engine/6_final.odb
IR_TOP_ODB ?= $(BUILD)/wendover_ime/6_final.odb
IR_ENGINE_SPEF ?=
IR_TOP_SPEF ?=
IR_BUMPS ?= $(dir $(IR_TOP_ODB))reports/bumps.toml
IR_CORNER ?= SS
IR_ENGINE_LIB ?= $(BUILD)/ime_engine/views/ime_engine_$(IR_CORNER).lib
IR_OUT ?= $(BUILD)/ir
ir_run = openroad -no_init -no_splash -exit -threads 2 tests/ir/$(2)_ir.tcl 2>&1 | tee $(IR_OUT)/$(1)/$(3)_ir.log

# Run one mode at both levels: $(1) mode, $(2) script, $(3) folder of the activity files if any,
# $(4) options of the both-level step
define ir_levels
	@mkdir -p $(IR_OUT)/$(1)/ime_engine $(IR_OUT)/$(1)/wendover_ime
	@rm -f $(IR_OUT)/$(1)/ime_engine/power.txt $(IR_OUT)/$(1)/ime_engine/drop.txt $(IR_OUT)/$(1)/wendover_ime/drop.txt
	@failed=0; \
	export CORNER=$(IR_CORNER) MODE=$(1); set -o pipefail; \
	echo "=== $(1) IR drop of ime_engine"; \
	LEVEL=ime_engine ODB=$(IR_ENGINE_ODB) SPEF=$(IR_ENGINE_SPEF) OUT=$(IR_OUT)/$(1)/ime_engine \
	    $(if $(3),ACTIVITY=$(3)/ime_engine.activity) \
	    $(call ir_run,$(1)/ime_engine,$(2),$(1)) | grep -v STA-1212 || failed=1; \
	echo "=== $(1) IR drop of wendover_ime"; \
	LEVEL=wendover_ime ODB=$(IR_TOP_ODB) SPEF=$(IR_TOP_SPEF) OUT=$(IR_OUT)/$(1)/wendover_ime BUMPS=$(IR_BUMPS) \
	    ENGINE_LIB=$(IR_ENGINE_LIB) ENGINE_POWER=$(IR_OUT)/$(1)/ime_engine/power.txt \
	    $(if $(3),ACTIVITY=$(3)/wendover_ime.activity) \
	    $(call ir_run,$(1)/wendover_ime,$(2),$(1)) | grep -v STA-1212 || failed=1; \
	echo "=== $(1) IR drop of both levels"; \
	python3 tests/ir/both_levels.py $(1) $(IR_OUT)/$(1) $(4) | tee $(IR_OUT)/$(1)/both_levels.log || failed=1; \
	grep -h "^IR " $(IR_OUT)/$(1)/*/$(1)_ir.log $(IR_OUT)/$(1)/both_levels.log; \
	exit $$failed
endef

# Shift: random data through every chain at 100 MHz
ir-shift:
	$(call ir_levels,shift,shift,)

# Functional: the busiest windows of the sustained workload, simulated on the RTL
IR_ACTIVITY ?= $(IR_OUT)/activity
IR_WINDOW_CYCLES ?= 64
ir-activity:
	OUT=$(IR_ACTIVITY) WINDOW_CYCLES=$(IR_WINDOW_CYCLES) tests/ir/activity.sh

ir-func: ir-activity
	$(call ir_levels,func,func,$(IR_ACTIVITY))

# Capture: a random state launched at every core edge, judged as bursts of pulses between shifts
# It reads the last shift run for the time between pulses.
IR_CAPTURE_PULSES ?= 2
ir-capture:
	$(call ir_levels,capture,func,,--shift $(IR_OUT)/shift --pulses $(IR_CAPTURE_PULSES) --window-cycles $(IR_WINDOW_CYCLES))

# Picture of the functional hot spot and the shift power of the last IR runs: make ir-picture RUN=...
ir-picture:
	python3 tests/ir/picture.py $(IR_OUT) doc/images/ir_hot_spots.png --run "$(RUN)"

# Hold and IR drop results from the last sign-off, flat timing and IR runs: make results-table RUN=...
# SIGNOFF_RUN names the sign-off reports' runs where they are not RUN's (one level not rebuilt).
results-table:
	python3 tests/ir/results_table.py --run "$(RUN)" $(if $(SIGNOFF_RUN),--signoff-run "$(SIGNOFF_RUN)") \
	    --signoff-dir $(BUILD)/signoff --flat-dir $(FLAT_OUT) \
	    --ir-dir $(IR_OUT) --picture images/ir_hot_spots.png --out doc/results.rst

# Flat timing of both levels in every mode and corner, from the routed netlists and SPEF unless told otherwise
FLAT_TOP_NETLIST ?= $(BUILD)/wendover_ime/6_final.v
FLAT_ENGINE_NETLIST ?= $(BUILD)/ime_engine/6_final.v
FLAT_TOP_SPEF ?= $(BUILD)/wendover_ime/6_final.spef
FLAT_ENGINE_SPEF ?= $(BUILD)/ime_engine/6_final.spef
FLAT_CLOCKS ?= propagated
FLAT_OUT ?= $(BUILD)/flat
export FLAT_MODES ?= func shift capture
export FLAT_CORNERS ?= SS FF

flat-timing:
	TOP_NETLIST=$(FLAT_TOP_NETLIST) ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	    ENGINE_SPEF=$(FLAT_ENGINE_SPEF) CLOCKS=$(FLAT_CLOCKS) OUT=$(FLAT_OUT) tests/flat/run.sh

# Placed stand-ins for flat timing
# Netlists and SPEF estimated from placement, for work before routing, timed with ideal clocks:
# make flat-placed PLACED_TOP_ODB=...
PLACED_ENGINE_ODB ?= $(BUILD)/ime_engine/3_5_place_dp.odb
PLACED_TOP_ODB ?= $(BUILD)/wendover_ime/3_5_place_dp.odb
PLACED_OUT = $(BUILD)/flat/placed

flat-placed:
	@mkdir -p $(PLACED_OUT)
	@for level in ime_engine wendover_ime; do \
	    odb=$$([ $$level = ime_engine ] && echo $(PLACED_ENGINE_ODB) || echo $(PLACED_TOP_ODB)); \
	    echo "writing the placed netlist and SPEF of $$level from $$odb"; \
	    LEVEL=$$level ODB=$$odb OUT=$(PLACED_OUT) openroad -no_init -no_splash -exit -threads 2 \
	        tests/flat/placed_views.tcl > $(PLACED_OUT)/$$level.log 2>&1 \
	        || { tail -n 20 $(PLACED_OUT)/$$level.log; echo "FLAT TIMING FAIL: no placed views of $$level"; exit 1; }; \
	done
	TOP_NETLIST=$(PLACED_OUT)/wendover_ime.v ENGINE_NETLIST=$(PLACED_OUT)/ime_engine.v \
	    TOP_SPEF=$(PLACED_OUT)/wendover_ime.spef ENGINE_SPEF=$(PLACED_OUT)/ime_engine.spef CLOCKS=ideal \
	    OUT=$(BUILD)/flat/placed_timing tests/flat/run.sh

.PHONY: ir-shift ir-activity ir-func ir-capture ir-picture results-table flat-timing flat-placed
