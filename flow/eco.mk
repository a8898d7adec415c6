# ===========================================================================
# eco.mk
# Metal-only change of the ingress hold on the released layout
# ===========================================================================
# Included by flow/route.mk with ECO=hold, in place of the tree, routing and final stages. The final
# stage of the change starts from the released routed layout of the block's own build folder, which the
# make call without ECO rebuilds, and first shows that its views equal the release's manifest.

ECO_START       := $(BASE_BUILD)/flow/12_final
ECO_START_VIEWS := $(BASE_BUILD)/flow/handoff
ECO_RELEASE     := eco/hold/start/$(TOP).manifest
ECO_WORK        := $(FLOW_BUILD)/eco
ECO_EXCLUDED    := eco/hold/unreachable_$(TOP).txt
ECO_LIBERTY     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
ECO_CLASSES     := $(lastword $(subst =, ,$(filter VALANCE_SCHED_CLASSES=%,$(RTL_DEFINES))))
ECO_SCRIPTS     := flow/eco_hold_map.py flow/eco_hold_edit.tcl flow/eco_hold_held.py flow/eco_hold_route.tcl \
                   flow/eco_hold_splice.py flow/eco_hold_final.tcl
ECO_LEFS        := $(filter %.lef %.tlef,$(LAYOUT_LEFS))
ECO_RUN          = ECO_START_DEF=$(ECO_START).def ECO_MOVES=$(ECO_WORK)/moves.tcl ECO_NETS=$(ECO_WORK)/nets.txt \
                   ECO_START_CELLS=$$(grep -m1 '^COMPONENTS' $(ECO_START).def | cut -d' ' -f2) $(ROUTE_RUN)

# Stage files of the released layout that the views and the own checks read, unchanged by the change
ECO_COPIED      := 5_scan_swap.def 8_detail_place.def 8_detail_place.v reports/7_scan_stitch.rpt

.PHONY: eco-hold eco-start eco-hold-negative eco-picture

# ---------------------------------------------------------------------------
# Start database
# ---------------------------------------------------------------------------
eco-start:
	@for file in $(ECO_START).def $(ECO_START).v $(ECO_START_VIEWS)/$(TOP).manifest; do \
	    test -f $$file || { echo "eco: no $$file, build the released layout and its views first"; exit 1; }; done
	$(MANIFEST_RUN) check --views $(ECO_START_VIEWS) --manifest $(ECO_RELEASE)

# ---------------------------------------------------------------------------
# Change
# ---------------------------------------------------------------------------
# Synthesis reads the patched copy of the RTL.
$(FLOW_STAMPS)/synth.sha256: $(BASE_BUILD)/hold/tb/run.sh

$(FLOW_STAMPS)/12_final.sha256: FORCE $(SYNTH_NET) $(FLOW_VIEWS)
	$(call write_stamp,$@,$(ECO_SCRIPTS) $(ROUTE_COMMON) $(ECO_START).def $(ECO_START).v $(SYNTH_NET) $(ECO_RELEASE) $(ECO_EXCLUDED))

$(FINAL).odb: $(FLOW_STAMPS)/12_final.sha256
	$(MAKE) --no-print-directory eco-start
	@mkdir -p $(ECO_WORK) $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(PYTHON) flow/eco_hold_map.py --netlist $(ECO_START).v --def $(ECO_START).def --synth $(SYNTH_NET) \
	    --liberty $(ECO_LIBERTY) --classes $(ECO_CLASSES) --edits $(ECO_WORK)/moves.tcl --nets $(ECO_WORK)/nets.txt \
	    --exclude $(ECO_EXCLUDED) --report $(FLOW_BUILD)/reports/12_hold_cells.rpt > $(FLOW_BUILD)/logs/12_hold_map.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/12_hold_map.log; exit 1; }
	$(ECO_RUN) flow/eco_hold_edit.tcl > $(FLOW_BUILD)/logs/12_hold_edit.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/12_hold_edit.log; exit 1; }
	$(OPENROAD) -python -exit flow/eco_hold_held.py $(addprefix --lef ,$(ECO_LEFS)) --def $(FLOW_BUILD)/12_hold_edit.def \
	    --nets $(ECO_WORK)/nets.txt --out $(FLOW_BUILD)/12_hold_held.def > $(FLOW_BUILD)/logs/12_hold_held.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/12_hold_held.log; exit 1; }
	$(ECO_RUN) flow/eco_hold_route.tcl > $(FLOW_BUILD)/logs/12_hold_route.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/12_hold_route.log; exit 1; }
	$(PYTHON) flow/eco_hold_splice.py --edited $(FLOW_BUILD)/12_hold_edit.def --routed $(FLOW_BUILD)/12_hold_routed.def \
	    --nets $(ECO_WORK)/nets.txt --out $(FLOW_BUILD)/12_final.def --report $(FLOW_BUILD)/reports/12_hold_nets.rpt
	$(ECO_RUN) flow/eco_hold_final.tcl > $(FLOW_BUILD)/logs/12_final.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/12_final.log; exit 1; }
	for file in $(ECO_COPIED); do cp $(BASE_BUILD)/flow/$$file $(FLOW_BUILD)/$$file; done
	@tail -1 $(FLOW_BUILD)/reports/12_hold_cells.rpt

eco-hold: $(FINAL).odb

# ---------------------------------------------------------------------------
# Paths through the changed cells
# ---------------------------------------------------------------------------
# One session for each mode and corner, on the final DEF and the SPEF of the corner
ECO_PATHS := $(foreach mode,func shift,$(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(FLOW_BUILD)/reports/12_hold_paths.$(mode).$(corner).rpt))

.PHONY: eco-paths

$(FLOW_BUILD)/reports/12_hold_paths.%.rpt: $(FLOW_STAMPS)/final_timing.sha256 scripts/eco_paths.tcl
	TIMING_MODE=$(word 1,$(subst ., ,$*)) TIMING_CORNER=$(word 2,$(subst ., ,$*)) ECO_CELLS=$(FLOW_BUILD)/reports/12_hold_cells.rpt \
	    $(OPENROAD) -no_init -threads 4 -exit scripts/eco_paths.tcl > $(FLOW_BUILD)/logs/eco_paths_$*.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/eco_paths_$*.log; exit 1; }

eco-paths: $(ECO_PATHS)
	@for file in $(ECO_PATHS); do tail -1 $$file; done

# ---------------------------------------------------------------------------
# Failing case of the mapping's comparison
# ---------------------------------------------------------------------------
# The change checked against the released synthesis, which has no INGRESS, must fail at tm_ready.
eco-hold-negative:
	@mkdir -p $(ECO_WORK)/negative
	@if $(PYTHON) flow/eco_hold_map.py --netlist $(ECO_START).v --def $(ECO_START).def --synth $(BASE_BUILD)/flow/synth/$(TOP).v \
	    --liberty $(ECO_LIBERTY) --classes $(ECO_CLASSES) --edits $(ECO_WORK)/negative/moves.tcl --nets $(ECO_WORK)/negative/nets.txt \
	    --report $(ECO_WORK)/negative/cells.rpt > $(ECO_WORK)/negative/map.log 2>&1; \
	    then echo "eco-hold-negative: the mapping passed against the released synthesis"; exit 1; fi
	@grep -q "^register u_ingress.tm_ready differs" $(ECO_WORK)/negative/map.log
	@echo "eco-hold-negative: the mapping fails against the released synthesis, at tm_ready"

# ---------------------------------------------------------------------------
# Picture of the changed nets
# ---------------------------------------------------------------------------
eco-picture: $(FINAL).odb
	PICTURE_STAGE=12_final PICTURE_NETS=$(ECO_WORK)/nets.txt PICTURE_CELLS=$(FLOW_BUILD)/reports/12_hold_cells.rpt QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(FLOW_BUILD)/logs/eco_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/eco_picture.log; exit 1; }
	@test -s $(IMAGE_DIR)/12_final_changed.png || { echo "eco-picture: no picture of the changed nets"; exit 1; }
