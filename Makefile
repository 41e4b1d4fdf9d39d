# wendover-ime build

SHELL := /bin/bash
THREADS ?= 6
BUILD ?= build
export TMPDIR := /tmp

# Level sources
ime_engine_RTL = rtl/ime_pkg.sv $(sort $(wildcard rtl/lib/ime_sram_*.sv rtl/lib/ime_regfile_*.sv)) $(sort $(wildcard rtl/engine/*.sv))
ime_engine_FLOW ?= flow/ime_engine
ime_engine_CONSTRAINTS ?= constraints/ime_engine
ime_engine_BLOCKS =

wendover_ime_RTL = rtl/ime_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
wendover_ime_FLOW ?= flow/wendover_ime
wendover_ime_CONSTRAINTS ?= constraints/wendover_ime
wendover_ime_BLOCKS = ime_engine

# Threads of each level's stages
# A stage's stamp holds its thread count, since results repeat exactly only at a fixed count.
# The top's detailed route is the longest stage of the build, so it gets more of the machine.
ime_engine_THREADS ?= 8
# The top's stages run on four threads, but for its tree stage, global route, detailed route and
# routed repair (below), which run alone.
wendover_ime_THREADS ?= 4
# A stage may have a count of its own, LEVEL_STAGE_THREADS. The top's detailed route takes the
# machine's 15 cores but one, since nothing else runs beside it.
wendover_ime_5_2_route_THREADS ?= 14
# The tree stage and the global route are redone alone after a change to the tree, so they take
# the machine as well.
wendover_ime_4_cts_THREADS ?= 14
wendover_ime_5_1_grt_THREADS ?= 14
# The routed repair of the top runs alone as well, and its reroute is a detailed route.
wendover_ime_5_2_eco_THREADS ?= 14
# So does the top's last ECO, which the fill stage runs.
wendover_ime_5_3_fill_THREADS ?= 14
threads = $(or $($(1)_$(2)_THREADS),$($(1)_THREADS))

CORNERS := SS TT FF
TOOL_VERSIONS := $(shell yosys -V; openroad -version)
COMMON_SCRIPTS = flow/scripts/setup.tcl flow/scripts/constrain.tcl flow/scripts/report.tcl

# Views of a hardened level, from its placement (views_placed) or its final database (views)
# A parent is synthesized and placed against the placed views, and builds its clock tree and
# routes against the final ones, whose clock latency is the routed tree's.
views = $(BUILD)/$(1)/$(or $(2),views)/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(or $(2),views)/$(1)_$(corner).lib)

# Run a tool for one stage, keeping its log
# $(1) level, $(2) stage, $(3) command
define run
@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
@echo "=== $(1) $(2)"
@export LEVEL_DIR=$($(1)_FLOW) BUILD_DIR=$(BUILD)/$(1) SDC=$($(1)_CONSTRAINTS)/func.sdc \
    STAGE=$(subst /,_,$(2)) THREADS=$(call threads,$(1),$(subst /,_,$(2))) RTL_FILES="$($(1)_RTL)" \
    BLOCK_VIEWS=$(if $(filter 4_% 5_% 6_%,$(2)),views,views_placed); \
start=$$SECONDS; \
if ( $(3) ) > $(BUILD)/$(1)/logs/$(subst /,_,$(2)).log 2>&1; then \
    echo "--- $(1) $(2) done in $$((SECONDS - start)) s"; \
else \
    tail -n 30 $(BUILD)/$(1)/logs/$(subst /,_,$(2)).log; \
    echo "--- $(1) $(2) FAILED, see $(BUILD)/$(1)/logs/$(subst /,_,$(2)).log"; exit 1; \
fi
endef

# Every script sets its thread count from THREADS, in flow/scripts/setup.tcl.
openroad = openroad -no_init -no_splash -exit flow/scripts/$(1).tcl

# Repair after the tree sees the slow and the fast corner at once
# A level with a cts_shift.tcl repairs hold in shift mode after the tree, in a session of its own,
# and one with an eco_late.tcl repairs again after the routed repair, on its extracted wires.
# One with an eco_last.tcl runs that ECO on a copy of the routed repair's database in place of
# the fill stage's script, and fills its result (the script says what it changes).
REPAIR_CORNERS := SS FF

# Stream a routed level to GDS with KLayout, the platform's layer map and the cells' own layout
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
stream = klayout -zz -r flow/scripts/stream.py -rd design=$(1) -rd def_file=$(BUILD)/$(1)/6_final.def \
    -rd out_file=$(BUILD)/$(1)/6_final.gds -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
    -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
        $(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef $(PLATFORM_DIR)/lef/fakeregfile*.lef) \
        $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/views/$(block).lef)" \
    -rd gds_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
        $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/6_final.gds)"

# Print the settings that a stage reads
# Synthesis reads everything ahead of the floorplan settings, and any other stage its own section.
# $(1) level, $(2) section
settings_head = sed '/^\# Floorplan$$$$/,$$$$d' $($(1)_FLOW)/settings.tcl
settings_section = sed -n '/^\# $(2)$$$$/,/^$$$$/p' $($(1)_FLOW)/settings.tcl
settings = $(call settings_$(if $(filter Synthesis,$(2)),head,section),$(1),$(2))

# A stage and its stamp
# The stamp holds a hash of the stage's inputs and of the stamp before it, and is rewritten only
# when that hash changes, so a stage reruns when the content of its inputs changes, never for
# a newer date alone.
# $(1) level, $(2) checkpoint, $(3) previous checkpoint, $(4) settings section, $(5) inputs, $(6) command
define stage
$(BUILD)/$(1)/stamps/$(2).sha: $(if $(3),$(BUILD)/$(1)/stamps/$(3).sha) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(5) && $(call settings,$(1),$(4)) && $(if $(3),cat $(BUILD)/$(1)/stamps/$(3).sha &&) \
	    echo "$(TOOL_VERSIONS) THREADS=$(call threads,$(1),$(basename $(2)))"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/$(2): $(BUILD)/$(1)/stamps/$(2).sha | $(if $(3),$(BUILD)/$(1)/$(3))
	@rm -f $$@
	$$(call run,$(1),$(basename $(2)),$(6))
endef

# Stages of a level
# $(1) level
define level
$(call stage,$(1),1_synth.v,,Synthesis,$($(1)_RTL) flow/scripts/synth.tcl \
    $(foreach block,$($(1)_BLOCKS),$(call views,$(block),views_placed)),yosys -c flow/scripts/synth.tcl)
$(call stage,$(1),2_1_floorplan.odb,1_synth.v,Floorplan,flow/scripts/floorplan.tcl $(COMMON_SCRIPTS) \
    $(addprefix $($(1)_FLOW)/,floorplan.tcl macros.tcl pins.tcl) $($(1)_CONSTRAINTS)/func.sdc,$(call openroad,floorplan))
$(call stage,$(1),2_2_scan.odb,2_1_floorplan.odb,Floorplan,flow/scripts/scan_swap.tcl,$(call openroad,scan_swap))
$(call stage,$(1),2_3_pdn.odb,2_2_scan.odb,Floorplan,flow/scripts/pdn.tcl $($(1)_FLOW)/pdn.tcl \
    $(wildcard $($(1)_FLOW)/bumps.tcl),$(call openroad,pdn))
$(call stage,$(1),3_3_place_gp.odb,2_3_pdn.odb,Placement,flow/scripts/global_place.tcl \
    $(wildcard $($(1)_FLOW)/place.tcl),$(call openroad,global_place))
$(call stage,$(1),3_3_scan_stitch.odb,3_3_place_gp.odb,Placement,flow/scripts/scan_stitch.tcl,$(call openroad,scan_stitch))
$(call stage,$(1),3_4_place_resized.odb,3_3_scan_stitch.odb,Placement,flow/scripts/resize.tcl,$(call openroad,resize))
$(call stage,$(1),3_5_place_dp.odb,3_4_place_resized.odb,Placement,flow/scripts/detail_place.tcl,$(call openroad,detail_place))
$(call stage,$(1),4_cts.odb,3_5_place_dp.odb,Clock tree,flow/scripts/cts.tcl $(wildcard $($(1)_FLOW)/cts.tcl) $(wildcard $($(1)_FLOW)/hold_branch.tcl) \
    $(wildcard $($(1)_FLOW)/cts_shift.tcl) $(foreach block,$($(1)_BLOCKS),$(call views,$(block))),\
    CORNERS="$(REPAIR_CORNERS)" $(call openroad,cts)$(if $(wildcard $($(1)_FLOW)/cts_shift.tcl), && \
    SDC=$($(1)_CONSTRAINTS)/shift.sdc CORNERS="$(REPAIR_CORNERS)" openroad -no_init -no_splash -exit $($(1)_FLOW)/cts_shift.tcl))
$(call stage,$(1),5_1_grt.odb,4_cts.odb,Routing,flow/scripts/global_route.tcl flow/scripts/block_type.tcl,CORNERS="$(REPAIR_CORNERS)" $(call openroad,global_route))
$(call stage,$(1),5_2_route.odb,5_1_grt.odb,Routing,flow/scripts/detail_route.tcl,$(call openroad,detail_route))
$(call stage,$(1),5_2_eco.odb,5_2_route.odb,Routing,flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/eco_reroute.tcl \
    flow/scripts/block_type.tcl $(wildcard $($(1)_FLOW)/eco_late.tcl) $(wildcard $($(1)_FLOW)/hold_branch.tcl),$(call openroad,extract) && \
    CORNERS="$(REPAIR_CORNERS)" $(call openroad,eco) && { test ! -f $(BUILD)/$(1)/5_2_eco_unrouted.odb || \
    CORNERS="$(REPAIR_CORNERS)" $(call openroad,eco_reroute); }$(if \
    $(wildcard $($(1)_FLOW)/eco_late.tcl), && CORNERS="$(REPAIR_CORNERS)" openroad -no_init -no_splash -exit $($(1)_FLOW)/eco_late.tcl))
$(call stage,$(1),5_3_fill.odb,5_2_eco.odb,Routing,flow/scripts/fill.tcl $(wildcard $($(1)_FLOW)/eco_last.tcl) $(wildcard $($(1)_FLOW)/eco_last_patch.tcl),$(if \
    $(wildcard $($(1)_FLOW)/eco_last.tcl),openroad -no_init -no_splash -exit $($(1)_FLOW)/eco_last.tcl,$(call openroad,fill)))
$(call stage,$(1),6_final.odb,5_3_fill.odb,Final,flow/scripts/final.tcl flow/scripts/stream.py,\
    CORNERS="$(REPAIR_CORNERS)" $(call openroad,final) && $(call stream,$(1)))
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb
	@test -f $$@

$(BUILD)/$(1)/stamps/1_synth.v.sha: | $(foreach block,$($(1)_BLOCKS),$(call views,$(block),views_placed))
$(BUILD)/$(1)/stamps/4_cts.odb.sha: | $(foreach block,$($(1)_BLOCKS),$(call views,$(block)))
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_3_pdn.odb
$(1)-place: $(BUILD)/$(1)/3_5_place_dp.odb
$(1)-cts: $(BUILD)/$(1)/4_cts.odb
$(1)-route: $(BUILD)/$(1)/5_2_route.odb
$(1)-final: $(BUILD)/$(1)/6_final.gds

# Check the flow through global placement in every mode
ci-$(1): $(BUILD)/$(1)/3_3_place_gp.odb
	$$(call run,$(1),ci_checks,failed=0; for mode in func shift capture; do \
	    SDC=$($(1)_CONSTRAINTS)/$$$$mode.sdc $(call openroad,ci_checks) || failed=1; done; exit $$$$failed)

# Write the abstract and a timing view at each corner, one session a corner
$(call stage,$(1),views_placed/$(1).lef,3_5_place_dp.odb,Views,flow/scripts/views.tcl,\
    for corner in $(CORNERS); do VIEW_DIR=views_placed CORNERS=$$$$corner $(call openroad,views) || exit 1; done)
$(foreach corner,$(CORNERS),$(BUILD)/$(1)/views_placed/$(1)_$(corner).lib): $(BUILD)/$(1)/views_placed/$(1).lef
	@test -f $$@
$(call stage,$(1),views/$(1).lef,6_final.odb,Views,flow/scripts/views.tcl,\
    for corner in $(CORNERS); do VIEW_DIR=views CORNERS=$$$$corner $(call openroad,views) || exit 1; done)
$(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib): $(BUILD)/$(1)/views/$(1).lef
	@test -f $$@
$(1)-views-placed: $(call views,$(1),views_placed)
$(1)-views: $(call views,$(1))

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-views $(1)-views-placed ci-$(1)
endef

$(eval $(call level,ime_engine))
$(eval $(call level,wendover_ime))

# Scan chains of one level: the target check and the shift simulation
LEVEL ?= ime_engine
scan-check: $(BUILD)/$(LEVEL)/3_3_scan_stitch.odb
	LEVEL=$(LEVEL) ODB=$< CHAINS=$(BUILD)/$(LEVEL)/reports/scan_chains.json \
	    openroad -no_init -no_splash -exit -threads 1 tests/scan/check_chains.tcl
scan-sim: $(BUILD)/$(LEVEL)/3_3_scan_stitch.odb
	LEVEL=$(LEVEL) ODB=$< CHAINS=$(BUILD)/$(LEVEL)/reports/scan_chains.json OUT=$(BUILD)/scan/$(LEVEL) \
	    ENGINE_ODB=$(BUILD)/ime_engine/3_3_scan_stitch.odb tests/scan/run.sh

# Own verification scripts: reset simulation and survivor latency
include tests/checks.mk

# Own sign-off scripts: shift-mode IR drop and flat timing
include tests/signoff.mk

# Own layout targets of a routed level: make layout-check LEVEL=...
include tests/layout.mk

# Layout pictures of the placed levels, committed under doc/images
pictures: $(BUILD)/ime_engine/3_5_place_dp.odb $(BUILD)/wendover_ime/3_5_place_dp.odb
	@mkdir -p doc/images
	BUILD_DIR=$(BUILD)/ime_engine PICTURE_ODB=$(BUILD)/ime_engine/3_5_place_dp.odb PICTURE=doc/images/ime_engine.png \
	    PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/picture.tcl
	BUILD_DIR=$(BUILD)/wendover_ime PICTURE_ODB=$(BUILD)/wendover_ime/3_5_place_dp.odb PICTURE=doc/images/wendover_ime.png \
	    PICTURE_RESOLUTION=1.0 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/picture.tcl

# Layout picture of the top's final database, committed under doc/images
picture-final: $(BUILD)/wendover_ime/6_final.odb
	@mkdir -p doc/images
	BUILD_DIR=$(BUILD)/wendover_ime PICTURE_ODB=$< PICTURE=doc/images/wendover_ime_final.png \
	    PICTURE_RESOLUTION=1.0 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads 1 flow/scripts/picture.tcl

# Hand-off views of both levels
include flow/handoff.mk

# Targets by level
engine: ime_engine-final ime_engine-views
top: wendover_ime-final
views: ime_engine-views
ci-engine: ci-ime_engine
ci:
	tests/ci.sh
signoff:
	tests/signoff.sh

.PHONY: engine top views ci-engine ci signoff handoff scan-check scan-sim pictures picture-final FORCE
FORCE:
