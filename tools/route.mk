# ===========================================================================
# route.mk
# laypnr calls of the tree, routing and final stages
# ===========================================================================
# Included by flow/route.mk. The stages read their laypnr settings from tools/hooks.tcl.

.PHONY: equivalence-final

ROUTE_HOOKS  := tools/hooks.tcl
ROUTE_RUN     = FLOW_HOOKS=$(ROUTE_HOOKS) $(ROUTER_RUN)

# ---------------------------------------------------------------------------
# Equivalence of the final netlist
# ---------------------------------------------------------------------------
# As the equivalence target of tools/flow.mk, on the netlist of the final stage and in a folder of its own.
EQ_FINAL_DIR := $(FLOW_BUILD)/eqcheck_final

equivalence-final: $(FLOW_BUILD)/12_final.odb
	rm -rf $(EQ_FINAL_DIR) && mkdir -p $(EQ_FINAL_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix -D,$(RTL_DEFINES)) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out --threads $(TOOL_THREADS) \
	    --findings $(EQ_FINAL_DIR)/in/findings.txt -o $(EQ_FINAL_DIR)/in/reference.v $(RTL_FILES) \
	    > $(FLOW_BUILD)/logs/eqcheck_final_reference.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/eqcheck_final_reference.log; exit 1; }
	$(PYTHON) tools/eqcheck_job.py --top $(TOP) --netlist $(FLOW_BUILD)/12_final.v --stages $(FLOW_BUILD)/synth/stages --folder $(EQ_FINAL_DIR) $(EQ_LIBS)
	cd "$$(realpath $(EQ_FINAL_DIR))" && eqcheck --config job.yaml > ../logs/eqcheck_final.log 2>&1 || { tail -30 ../logs/eqcheck_final.log; exit 1; }
	@tail -3 $(FLOW_BUILD)/logs/eqcheck_final.log

# ---------------------------------------------------------------------------
# Workload activity for the power estimate
# ---------------------------------------------------------------------------
# Poppy runs the testbench on a netlist in two states with a random start, as the sign-off power check
# runs it, so that the SRAM models' undefined read data count as toggles there too.
# $(call workload_sim,SAIF)
WORKLOAD_THREADS := 8
workload_sim      = poppy sim --threads $(WORKLOAD_THREADS) --build-threads $(WORKLOAD_THREADS) --timescale 1ns/1ps \
                    --top valance_sched_tb $(addprefix -D,$(RTL_DEFINES)) --two-state=random:1 --two-state-module $(TOP) \
                    --activity $(1) --activity-scope valance_sched_tb.dut
