# ===========================================================================
# Makefile
# Build, check and sign-off targets of the block
# ===========================================================================
SHELL  := /bin/bash
PYTHON ?= python3
CONFIG := signoff/valance_sched.toml

.DEFAULT_GOAL := help

include model/model.mk
include flow/flow.mk
include scripts/own_checks.mk

.PHONY: help bench signoff-function ci-flow

help:
	@echo "targets: model-test bench signoff-function setup synth floorplan place flow-check"
	@echo "         floorplan-check flow-tests eqcheck early ci-flow"
	@echo "         cts groute route final gds picture clock-report route-tests eqcheck-final"
	@echo "         own-checks own-checks-negative"

# ---------------------------------------------------------------------------
# Testbench and function checks
# ---------------------------------------------------------------------------
bench:
	tb/run.sh

signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants

# ---------------------------------------------------------------------------
# Flow as run in continuous integration
# ---------------------------------------------------------------------------
ci-flow: setup synth place flow-check floorplan-check flow-tests eqcheck early
