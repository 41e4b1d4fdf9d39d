# Hand-off views of both levels

# Views of each level from its final database
# make handoff RUN=NNN packs the final databases as they stand and builds no flow stage, so a
# hand-off never carries a database that was rebuilt after sign-off. A missing database fails.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LEVELS = ime_engine wendover_ime
HANDOFF_MODES = func shift capture
RUN ?=

# Inputs of one level, each of which can be given on the command line
# $(1) level
define handoff_inputs
$(1)_HANDOFF_ODB ?= $(BUILD)/$(1)/6_final.odb
$(1)_HANDOFF_GDS ?= $(BUILD)/$(1)/6_final.gds
$(1)_HANDOFF_NETLIST ?= $(BUILD)/$(1)/6_final.v
$(1)_HANDOFF_SPEF ?= $(BUILD)/$(1)/6_final.spef
$(1)_CHAIN_ODB ?= $$($(1)_HANDOFF_ODB)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_inputs,$(level))))
handoff_files = $($(1)_HANDOFF_ODB) $($(1)_HANDOFF_GDS) $($(1)_HANDOFF_NETLIST) $($(1)_HANDOFF_SPEF)

# Stop before any work when a level has no final database or the run is not given
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(RUN),)
$(error make handoff needs the run that built the final databases, as RUN=NNN)
endif
handoff_missing := $(strip $(foreach level,$(HANDOFF_LEVELS),$(foreach file,$(call handoff_files,$(level)),$(if $(wildcard $(file)),,$(file)))))
ifneq ($(handoff_missing),)
$(error $(handoff_missing) missing, so there is no final database to hand off (make engine top builds them))
endif
endif

# Run one session of the views script, with mode, view and corner in shell variables
# $(1) level
handoff_session = LEVEL_DIR=$($(1)_FLOW) ODB=$($(1)_HANDOFF_ODB) SPEF=$($(1)_HANDOFF_SPEF) \
    SDC=$($(1)_CONSTRAINTS)/$$mode.sdc MODE=$$mode VIEW=$$view CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
    THREADS=$(THREADS) $(call openroad,handoff) > $(HANDOFF_DIR)/$(1)/logs/$$mode.$$view.$$corner.log 2>&1 \
    || { tail -n 20 $(HANDOFF_DIR)/$(1)/logs/$$mode.$$view.$$corner.log; \
    echo "HANDOFF FAIL: no $$mode $$view view of $(1) at $$corner"; exit 1; }

# Targets of one level
# The scan chain file is traced from the final database. A parent's chain file takes its
# blocks' chains from their own chain files, and its timing views read their blocks' views.
# $(1) level
define handoff_level
$(1)-chain-file: $(foreach block,$($(1)_BLOCKS),$(block)-chain-file)
	@rm -f $(HANDOFF_DIR)/manifest.toml $(HANDOFF_DIR)/$(1)/$(1)_scan_chains.json
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	@echo "=== $(1) scan chain file from $$($(1)_CHAIN_ODB)"
	@[ -f $$($(1)_CHAIN_ODB) ] || { echo "HANDOFF FAIL: $$($(1)_CHAIN_ODB) does not exist"; exit 1; }
	@ODB=$$($(1)_CHAIN_ODB) CHAIN_FILE=$(HANDOFF_DIR)/$(1)/$(1)_scan_chains.json THREADS=$(THREADS) \
	    BLOCK_CHAINS="$(foreach block,$($(1)_BLOCKS),$(HANDOFF_DIR)/$(block)/$(block)_scan_chains.json)" \
	    $(call openroad,handoff_chains) > $(HANDOFF_DIR)/$(1)/logs/chains.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/$(1)/logs/chains.log; echo "HANDOFF FAIL: no chain file of $(1)"; exit 1; }
	@tail -n 1 $(HANDOFF_DIR)/$(1)/logs/chains.log

$(1)-handoff: $(1)-chain-file $(foreach block,$($(1)_BLOCKS),$(block)-handoff)
	@for file in $$(call handoff_files,$(1)); do \
	    [ -f $$$$file ] || { echo "HANDOFF FAIL: $$$$file does not exist, so $(1) has no final database to hand off"; exit 1; }; \
	done
	@find $(HANDOFF_DIR)/$(1) -maxdepth 1 -type f ! -name $(1)_scan_chains.json -delete
	@for mode in $(HANDOFF_MODES); do \
	    view=constraints; corner=SS; echo "=== $(1) $$$$mode constraints"; $$(call handoff_session,$(1)); \
	    for corner in $(CORNERS); do \
	        view=timing; echo "=== $(1) $$$$mode timing view at $$$$corner"; $$(call handoff_session,$(1)); \
	    done; \
	done
	@echo "=== $(1) database, GDS, netlist, SPEF and constraints"
	cp $$($(1)_HANDOFF_ODB) $(HANDOFF_DIR)/$(1)/$(1).odb
	cp $$($(1)_HANDOFF_GDS) $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $$($(1)_HANDOFF_NETLIST) $(HANDOFF_DIR)/$(1)/$(1).v
	cp $$($(1)_HANDOFF_SPEF) $(HANDOFF_DIR)/$(1)/$(1).spef
	@for mode in $(HANDOFF_MODES); do \
	    cp $($(1)_CONSTRAINTS)/$$$$mode.sdc $(HANDOFF_DIR)/$(1)/$(1)_$$$$mode.sdc || exit 1; \
	done

.PHONY: $(1)-chain-file $(1)-handoff
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Write the manifest of every level's views
handoff: $(foreach level,$(HANDOFF_LEVELS),$(level)-handoff)
	@echo "=== hand-off manifest of run $(RUN)"
	@HANDOFF_DIR=$(HANDOFF_DIR) RUN=$(RUN) LEVELS="$(HANDOFF_LEVELS)" MODES="$(HANDOFF_MODES)" CORNERS="$(CORNERS)" TOOLS="$(TOOL_VERSIONS)" \
	    SOURCES="$(foreach level,$(HANDOFF_LEVELS),$(level) database $($(level)_HANDOFF_ODB) $(level) gds $($(level)_HANDOFF_GDS) \
	        $(level) netlist $($(level)_HANDOFF_NETLIST) $(level) spef $($(level)_HANDOFF_SPEF) $(level) chains $($(level)_CHAIN_ODB))" \
	    tclsh flow/scripts/handoff_manifest.tcl

# Check a level's chain file against the chains that make scan-sim shifted
CHAIN_FILE ?= $(HANDOFF_DIR)/$(LEVEL)/$(LEVEL)_scan_chains.json
SCAN_SIM_DIR ?= $(BUILD)/scan/$(LEVEL)
chain-file-check:
	LEVEL=$(LEVEL) CHAIN_FILE=$(CHAIN_FILE) CHAINS=$(BUILD)/$(LEVEL)/reports/scan_chains.json SIM=$(SCAN_SIM_DIR) \
	    tclsh tests/scan/chain_file.tcl

.PHONY: handoff chain-file-check
