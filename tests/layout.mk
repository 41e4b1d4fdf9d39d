# Layout targets of a routed level

# Check one level's final database and its parasitics: make layout-check LEVEL=wendover_ime
# Nothing is built here, so a missing database fails the check rather than starting the flow.
LAYOUT_ODB ?= $(BUILD)/$(LEVEL)/6_final.odb
LAYOUT_SPEF ?= $(BUILD)/$(LEVEL)/6_final.spef
LAYOUT_MODE ?= func
LAYOUT_OUT ?= $(BUILD)/layout/$(LEVEL)
layout_check = LEVEL=$(LEVEL) ODB=$(LAYOUT_ODB) openroad -no_init -no_splash -exit -threads 2 tests/layout/$(1).tcl \
    2>&1 | tee $(LAYOUT_OUT)/$(1).log

layout-check:
	@mkdir -p $(LAYOUT_OUT)
	@set -o pipefail; failed=0; \
	echo "=== layout targets of $(LEVEL)"; \
	$(call layout_check,check_layout) || failed=1; \
	echo "=== clock tree of $(LEVEL)"; \
	SPEF=$(LAYOUT_SPEF) MODE=$(LAYOUT_MODE) OUT=$(LAYOUT_OUT) BLOCK_VIEWS=$(BUILD)/ime_engine/views \
	    $(call layout_check,check_clock) || failed=1; \
	grep -h "^FAIL" $(LAYOUT_OUT)/check_layout.log $(LAYOUT_OUT)/check_clock.log; \
	if [ $$failed -ne 0 ]; then echo "LAYOUT CHECK FAIL: $(LEVEL)"; exit 1; fi; \
	echo "LAYOUT CHECK PASS: $(LEVEL)"

.PHONY: layout-check
