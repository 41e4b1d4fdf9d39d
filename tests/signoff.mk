# Shift-mode IR drop and flat timing

# Shift-mode IR drop of both levels
# The top takes each engine's power from the engine's run, so the engine goes first. Both read the
# routed databases unless told otherwise, and extract them when no SPEF is given.
IR_ENGINE_ODB ?= $(BUILD)/ime_engine/6_final.odb
IR_TOP_ODB ?= $(BUILD)/wendover_ime/6_final.odb
IR_ENGINE_SPEF ?=
IR_TOP_SPEF ?=
IR_BUMPS ?= $(dir $(IR_TOP_ODB))reports/bumps.toml
IR_CORNER ?= SS
IR_OUT ?= $(BUILD)/ir
ir_shift = openroad -no_init -no_splash -exit -threads 2 tests/ir/shift_ir.tcl 2>&1 | tee $(IR_OUT)/$(1)/shift_ir.log

ir-shift:
	@mkdir -p $(IR_OUT)/ime_engine $(IR_OUT)/wendover_ime
	@rm -f $(IR_OUT)/ime_engine/power.txt
	@failed=0; \
	echo "=== shift IR drop of ime_engine"; \
	export CORNER=$(IR_CORNER); set -o pipefail; \
	LEVEL=ime_engine ODB=$(IR_ENGINE_ODB) SPEF=$(IR_ENGINE_SPEF) OUT=$(IR_OUT)/ime_engine \
	    $(call ir_shift,ime_engine) | grep -v STA-1212 || failed=1; \
	echo "=== shift IR drop of wendover_ime"; \
	LEVEL=wendover_ime ODB=$(IR_TOP_ODB) SPEF=$(IR_TOP_SPEF) OUT=$(IR_OUT)/wendover_ime BUMPS=$(IR_BUMPS) \
	    ENGINE_POWER=$(IR_OUT)/ime_engine/power.txt $(call ir_shift,wendover_ime) | grep -v STA-1212 || failed=1; \
	grep -h "^IR SHIFT" $(IR_OUT)/*/shift_ir.log; \
	exit $$failed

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

.PHONY: ir-shift flat-timing flat-placed
