# ===========================================================================
# Makefile
# Build, check and sign-off targets of the block
# ===========================================================================
SHELL  := /bin/bash
PYTHON ?= python3

.DEFAULT_GOAL := help

include flow/blocks.mk
include model/model.mk
include flow/flow.mk
include scripts/own_checks.mk
include eco/hold/hold.mk

.PHONY: help bench bench-q64 bench-sweep stall-diagnosis signoff-function signoff-faults ci-flow signoff layout rtl-q64 rtl-q64-check rtl-q64-negative

help:
	@echo "targets: model-test model-table model-negative bench bench-q64 bench-sweep stall-diagnosis signoff-function signoff-faults setup synth floorplan place flow-check"
	@echo "         floorplan-check flow-tests equivalence early ci-flow"
	@echo "         cts groute route final gds picture clock-report exception-report route-tests equivalence-final"
	@echo "         own-checks own-checks-negative layout handoff handoff-update handoff-manifest handoff-repeat"
	@echo "         handoff-manifest-check handoff-manifest-negative views-check handoff-tests signoff"
	@echo "         area-power area-power-negative"

# ---------------------------------------------------------------------------
# Testbench and function checks
# ---------------------------------------------------------------------------
bench:
	tb/run.sh

bench-q64:
	tb/run.sh --design design_q64.json

# Seeds 1 to 20 of the runs with framer stalls in their order-checked steps,
# at both sizes, outside the sign-off bench
SWEEP_SEEDS ?= 1-20
bench-sweep:
	tb/run.sh --work $(BUILD)/sweep_48 --seeds $(SWEEP_SEEDS) workload resets hazards
	tb/run.sh --design design_q64.json --work $(BUILD)/sweep_64 --seeds $(SWEEP_SEEDS) workload resets hazards

# The two ring-reset runs that failed under random stalls at commit ae58b2a,
# listed in the design's state (runs/stall_diagnosis.rst)
stall-diagnosis:
	scripts/stall_diagnosis.sh $(BUILD)/stall_diagnosis

signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants

# The derivative's top is generated from the 48-queue top, and the check fails on a copy with the 48-queue
# default of CLASSES.
rtl-q64:
	$(PYTHON) scripts/derive_top.py

rtl-q64-check:
	$(PYTHON) scripts/derive_top.py --check

rtl-q64-negative:
	@mkdir -p $(BUILD)/derive_top
	@sed 's/parameter int CLASSES = 4/parameter int CLASSES = 3/' rtl/valance_sched_q64.sv > $(BUILD)/derive_top/valance_sched_q64.sv
	@if $(PYTHON) scripts/derive_top.py --check $(BUILD)/derive_top/valance_sched_q64.sv > $(BUILD)/derive_top/negative.log 2>&1; \
	    then echo "rtl-q64-negative: derive_top passed a top with 3 classes"; exit 1; fi
	@grep -q "differs from the top that rtl/valance_sched.sv gives" $(BUILD)/derive_top/negative.log
	@echo "rtl-q64-negative: derive_top fails a derivative top with the 48-queue default of CLASSES"

# Each fault of tests/faults, planted in a copy, must fail its named run
signoff-faults:
	signoff run $(CONFIG) --only faults

# ---------------------------------------------------------------------------
# Flow as run in continuous integration
# ---------------------------------------------------------------------------
ci-flow: setup synth place flow-check floorplan-check flow-tests equivalence early

# ---------------------------------------------------------------------------
# Whole layout and sign-off
# ---------------------------------------------------------------------------
# With ECO=hold the layout is the metal-only change of the released layout, which the make call without
# ECO builds first.
ifeq ($(ECO),)
layout: setup synth place picture clock-report gds final-timing path-report
else
layout: setup synth eco-hold picture eco-picture clock-report gds final-timing path-report eco-paths
endif

# Every result from a clean checkout to the GDS, then the sign-off command and
# the project's own checks with their negative cases. The hand-off views are
# written from the finished layout, for the sign-off command to compare. The
# manifest check and the check of the timing views run after the sign-off
# command, whose verdict they do not change. The second runs even when the
# first fails, and the target fails if either does.
#
# The block's sign-off is that of its latest release, the ingress hold: the
# released layout and its views are rebuilt first, the change shows that they
# equal the release's manifest, and is then made on them and signed off with
# ECO=hold. make signoff-released signs off the released layout alone, against
# the manifest of its release.
ifeq ($(ECO),)
signoff: layout
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory ECO=hold signoff
else
signoff: layout equivalence-final own-checks own-checks-negative
	$(MAKE) --no-print-directory handoff handoff-tests
	signoff run $(CONFIG)
	$(MAKE) --no-print-directory --keep-going handoff-manifest-check views-check
endif

.PHONY: signoff-released
signoff-released: layout equivalence-final route-tests own-checks own-checks-negative
	$(MAKE) --no-print-directory handoff handoff-tests
	signoff run $(CONFIG)
	$(MAKE) --no-print-directory ECO=hold eco-start
