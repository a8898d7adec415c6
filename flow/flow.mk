# ===========================================================================
# flow.mk
# Set-up, synthesis and layout targets through placement
# ===========================================================================
# Include from the project's Makefile. The tool calls themselves are in tools/flow.mk, included below.

PDK_ROOT     ?= /opt/pdk
FLOW_BUILD   := $(BUILD)/flow
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
KIT_DIR      := $(BUILD)/kit/sky130_sram_macros
KIT_SOURCE   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PYTHON       ?= python3

FLOW_STAGES  := synth 1_floorplan 2_macros 3_pins 4_pdn 5_scan_swap 6_place 7_scan_stitch 8_detail_place
FLOW_VIEWS   := $(FLOW_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                $(FLOW_BUILD)/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef \
                $(FLOW_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                $(FLOW_BUILD)/views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
FLOW_SDC     := $(wildcard constraints/*.sdc)
FLOW_COMMON  := flow/settings.tcl flow/common.tcl flow/scan_cells.tcl flow/fixed_cells.tcl $(FLOW_SDC) $(FLOW_VIEWS)
SYNTH_NET    := $(FLOW_BUILD)/synth/$(TOP).v
PLACED       := $(FLOW_BUILD)/8_detail_place

.PHONY: setup views synth floorplan place floorplan-check early flow-tests FORCE

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stamp holds the hashes of a step's inputs and is rewritten only when they change, so make redoes a
# step on a change of content, never on a date alone.
define write_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# ---------------------------------------------------------------------------
# Set-up and run-time views
# ---------------------------------------------------------------------------
setup: $(BUILD)/kit/manifest.sha256

$(FLOW_STAMPS)/kit.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum scripts/setup_kit.sh; cd $(KIT_SOURCE) && find . -type f -printf '%P %s\n' | sort; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/kit/manifest.sha256: $(FLOW_STAMPS)/kit.sha256
	scripts/setup_kit.sh $(BUILD)/kit
	cd $(BUILD)/kit && find sky130_sram_macros -type f | sort | xargs sha256sum > manifest.sha256

views: $(FLOW_VIEWS)

$(FLOW_STAMPS)/views.sha256: FORCE $(BUILD)/kit/manifest.sha256
	$(call write_stamp,$@,flow/make_views.py $(BUILD)/kit/manifest.sha256)

$(FLOW_VIEWS) &: $(FLOW_STAMPS)/views.sha256
	$(PYTHON) flow/make_views.py --kit $(KIT_DIR) --out $(FLOW_BUILD)/views

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth: $(SYNTH_NET)

$(FLOW_STAMPS)/synth.sha256: FORCE $(FLOW_VIEWS)
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL files in $(DESIGN_FILE)"; exit 1; }
	$(call write_stamp,$@,tools/synth.tcl flow/settings.tcl $(DESIGN_FILE) $(FLOW_SDC) $(FLOW_VIEWS) $(RTL_FILES))

$(SYNTH_NET): $(FLOW_STAMPS)/synth.sha256
	@mkdir -p $(FLOW_BUILD)/logs
	$(SYNTH_RUN) $(FLOW_BUILD)/synth $(RTL_FILES) > $(FLOW_BUILD)/logs/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/synth.log; exit 1; }

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# Each stage runs flow/NAME.tcl on the database of the stage before it and writes its own.
define flow_stage
$(FLOW_STAMPS)/$(1).sha256: FORCE $(2)
	$$(call write_stamp,$$@,flow/$(3).tcl $(FLOW_COMMON) $(2))

$(FLOW_BUILD)/$(1).odb: $(FLOW_STAMPS)/$(1).sha256
	@mkdir -p $(FLOW_BUILD)/logs
	$$(ROUTER_RUN) flow/$(3).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

stage_script = $(subst $(firstword $(subst _, ,$(1)))_,,$(1))
stage_output = $(if $(filter synth,$(1)),$(SYNTH_NET),$(FLOW_BUILD)/$(1).odb)

$(foreach index,2 3 4 5 6 7 8 9,$(eval $(call flow_stage,$(word $(index),$(FLOW_STAGES)),$(call stage_output,$(word $(index),x $(FLOW_STAGES))),$(call stage_script,$(word $(index),$(FLOW_STAGES))))))

floorplan: $(FLOW_BUILD)/4_pdn.odb
place: $(PLACED).odb

# ---------------------------------------------------------------------------
# Cells by unit
# ---------------------------------------------------------------------------
# A second synthesis keeps every module, for counts by unit. Cells that placement added go to the unit of the
# named cell that they feed, or else of the one that feeds them.
UNIT_DIR := $(FLOW_BUILD)/units

.PHONY: unit-cells

unit-cells: $(PLACED).odb
	@mkdir -p $(UNIT_DIR) $(FLOW_BUILD)/logs
	$(UNIT_SYNTH_RUN) $(UNIT_DIR) $(RTL_FILES) > $(FLOW_BUILD)/logs/unit_synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/unit_synth.log; exit 1; }
	$(PYTHON) scripts/unit_cells.py --kept synthesis=$(UNIT_DIR)/$(TOP).units.v --top $(TOP) > $(UNIT_DIR)/synthesis.txt && cat $(UNIT_DIR)/synthesis.txt
	$(PYTHON) scripts/unit_cells.py added=$(PLACED).v --top $(TOP) --added-since $(SYNTH_NET) > $(UNIT_DIR)/placement.txt && cat $(UNIT_DIR)/placement.txt

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
floorplan-check: $(PLACED).odb
	$(PYTHON) scripts/check_floorplan.py $(PLACED).def --start $(FLOW_BUILD)/5_scan_swap.def

early: $(PLACED).odb
	signoff run $(CONFIG) --early $(PLACED).def

# Each check is seen to fail on a bad input kept in tests/cases.
flow-tests: $(PLACED).odb
	@if $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_misplaced.def --only macros,pins > $(FLOW_BUILD)/logs/floorplan_negative.log 2>&1; \
	    then echo "flow-tests: check_floorplan passed a misplaced floorplan"; exit 1; fi
	@grep -q "FAIL macro u_queue_mgr.u_bank2_w0.u_ram has pins" $(FLOW_BUILD)/logs/floorplan_negative.log
	@grep -q "FAIL pin fr_ready is on the left edge, not the right" $(FLOW_BUILD)/logs/floorplan_negative.log
	@echo "flow-tests: check_floorplan fails a misplaced floorplan"
	@sed -f tests/cases/floorplan_plain_flop.sed $(PLACED).def > $(FLOW_BUILD)/logs/floorplan_plain_flop.def
	@if $(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/logs/floorplan_plain_flop.def --only scan \
	    > $(FLOW_BUILD)/logs/floorplan_plain_flop.log 2>&1; then echo "flow-tests: check_floorplan passed a plain flop"; exit 1; fi
	@grep -q "FAIL 1 flops are not scan flops, such as extra_05_dfrtp_0" $(FLOW_BUILD)/logs/floorplan_plain_flop.log
	@echo "flow-tests: check_floorplan fails a plain flop that is not a spare"
	@if $(PYTHON) scripts/check_floorplan.py $(PLACED).def --start tests/cases/utilization_scan_swapped.def --only utilization \
	    > $(FLOW_BUILD)/logs/floorplan_small_core.log 2>&1; then echo "flow-tests: check_floorplan passed a small core"; exit 1; fi
	@grep -q "of the outline's area is not 0.46" $(FLOW_BUILD)/logs/floorplan_small_core.log
	@echo "flow-tests: check_floorplan fails a core too small for the outline's area"
	@if FLOW_CHECK_MODE=func FLOW_CHECK_SDC=tests/cases/flow_check_unmatched.sdc $(ROUTER_RUN) flow/flow_check.tcl \
	    > $(FLOW_BUILD)/logs/flow_check_negative.log 2>&1; then echo "flow-tests: flow_check passed an unmatched constraint"; exit 1; fi
	@grep -q "constraint matches nothing: get_ports tm_descriptor_typo" $(FLOW_BUILD)/logs/flow_check_negative.log
	@echo "flow-tests: flow_check fails an unmatched constraint"

include tools/flow.mk
include flow/route.mk
