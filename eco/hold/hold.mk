# ===========================================================================
# hold.mk
# Patched copy and bench of the ingress hold change
# ===========================================================================
# The released RTL and bench stay as they are, and the change is built as a patched copy of both.

# The copy sits in the block's own build folder, also when ECO=hold has moved BUILD into the copy.
HOLD_DIR     := $(or $(BASE_BUILD),$(BUILD))/hold
HOLD_DESIGN  := $(if $(filter valance_sched_q64,$(BLOCK)),design_q64_hold.json,design_hold.json)
HOLD_PATCHES := eco/hold/rtl.patch eco/hold/bench.patch
HOLD_INPUTS  := $(sort $(wildcard rtl/*.sv) $(shell find tb -type f)) $(HOLD_PATCHES) eco/hold/hold.mk
HOLD_STAMPS  := $(HOLD_DIR)/stamps
HOLD_RUN     := $(HOLD_DIR)/tb/run.sh
HOLD_JOBS    ?= 4

# flow/route.mk keeps the hold estimates in a HOLD_DIR of its own, and its targets keep that folder.
hold-estimate hold-estimate-negative: HOLD_DIR := $(BUILD)/hold_estimate

.PHONY: hold-copy bench-hold hold-faults

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------
hold-copy: $(HOLD_RUN)

$(HOLD_STAMPS)/copy.sha256: FORCE
	$(call write_stamp,$@,$(HOLD_INPUTS))

$(HOLD_RUN): $(HOLD_STAMPS)/copy.sha256
	rm -rf $(HOLD_DIR)/rtl $(HOLD_DIR)/tb
	cp -r rtl tb $(HOLD_DIR)/
	patch -p1 -s --no-backup-if-mismatch -d $(HOLD_DIR) -i $(CURDIR)/eco/hold/rtl.patch
	patch -p1 -s --no-backup-if-mismatch -d $(HOLD_DIR) -i $(CURDIR)/eco/hold/bench.patch
	chmod +x $(HOLD_RUN)

# ---------------------------------------------------------------------------
# Bench of the patched copy
# ---------------------------------------------------------------------------
bench-hold: $(HOLD_RUN)
	$(HOLD_RUN) --design $(HOLD_DESIGN) --jobs $(HOLD_JOBS) --work $(HOLD_DIR)/bench

# ---------------------------------------------------------------------------
# Fault patches of the patched copy
# ---------------------------------------------------------------------------
hold-faults:
	$(PYTHON) tests/faults/hold/retarget.py
