# ===========================================================================
# blocks.mk
# Per-block names, design files and folders
# ===========================================================================
# One RTL gives two blocks: valance_sched (48 queues, the product release) and valance_sched_q64 (64
# queues). Each keeps its own design file, build folder and hand-off folder, so that a build of one never
# touches the results of the other. Choose with BLOCK=NAME on make's command line.

BLOCK ?= valance_sched

ifeq ($(BLOCK),valance_sched)
    DESIGN_FILE := design.json
    BUILD       := build
    HANDOFF_DIR := handoff
else ifeq ($(BLOCK),valance_sched_q64)
    DESIGN_FILE := design_q64.json
    BUILD       := build_q64
    HANDOFF_DIR := handoff_q64
else
    $(error BLOCK is valance_sched or valance_sched_q64, not $(BLOCK))
endif

TOP         := $(BLOCK)
CONFIG      := signoff/$(BLOCK).toml

# ECO=hold builds the ingress hold of release 1.5, a metal-only change of the released layout, in a folder
# inside the block's own, from the patched copy of the RTL that its design file names.
ECO        ?=
export ECO
BASE_BUILD := $(BUILD)
ifeq ($(ECO),hold)
    DESIGN_FILE := $(DESIGN_FILE:.json=_hold.json)
    BUILD       := $(BASE_BUILD)/hold
    CONFIG      := signoff/$(BLOCK)_hold.toml
else ifneq ($(ECO),)
    $(error ECO is hold or empty, not $(ECO))
endif
PYTHON      ?= python3
RTL_FILES   := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE))
RTL_DEFINES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in json.load(open(sys.argv[1])).get("defines", {}).items()))' $(DESIGN_FILE))

# The layout scripts take the block from the environment.
export FLOW_TOP        := $(TOP)
export FLOW_BUILD_ROOT := $(BUILD)
export FLOW_DEFINES    := $(RTL_DEFINES)
