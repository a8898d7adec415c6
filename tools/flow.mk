# ===========================================================================
# flow.mk
# Tool calls of the flow: gatesyn, laypnr, eqcheck
# ===========================================================================
# Included by flow/flow.mk, which names the steps; each variable here runs one tool on them.

TOOL_THREADS := 8

.PHONY: flow-check equivalence

SYNTH_RUN    := gatesyn tools/synth.tcl
UNIT_SYNTH_RUN := gatesyn tools/unit_synth.tcl
ROUTER_RUN   := laypnr -threads $(TOOL_THREADS) -exit

# ---------------------------------------------------------------------------
# Flow check
# ---------------------------------------------------------------------------
flow-check: $(PLACED).odb
	FLOW_CHECK_MODE=func  $(ROUTER_RUN) flow/flow_check.tcl > $(FLOW_BUILD)/logs/flow_check_func.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/flow_check_func.log; exit 1; }
	FLOW_CHECK_MODE=shift $(ROUTER_RUN) flow/flow_check.tcl > $(FLOW_BUILD)/logs/flow_check_shift.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/flow_check_shift.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/flow_check_valance_sched.func.rpt $(FLOW_BUILD)/reports/flow_check_valance_sched.shift.rpt

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# eqcheck refuses paths through the build link and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. The scan outputs come off both designs, and scan_en is held low.
EQ_DIR       := $(FLOW_BUILD)/eqcheck
EQ_LIBS      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %.lib,$(FLOW_VIEWS))

equivalence: $(PLACED).odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix -D,$(RTL_DEFINES)) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out --threads $(TOOL_THREADS) \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/reference.v $(RTL_FILES) > $(FLOW_BUILD)/logs/eqcheck_reference.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/eqcheck_reference.log; exit 1; }
	$(PYTHON) tools/eqcheck_job.py --top $(TOP) --netlist $(PLACED).v --stages $(FLOW_BUILD)/synth/stages --folder $(EQ_DIR) $(EQ_LIBS)
	cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml > ../logs/eqcheck.log 2>&1 || { tail -30 ../logs/eqcheck.log; exit 1; }
	@tail -3 $(FLOW_BUILD)/logs/eqcheck.log
