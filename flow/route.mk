# ===========================================================================
# route.mk
# Clock tree, routing, final views, GDS and pictures
# ===========================================================================
# Included from flow/flow.mk. The router calls are in tools/route.mk, whose variables the stamps below need,
# so it is included first.

include tools/route.mk

FLOW_HOME    ?= /opt/orfs/flow
OPENROAD     ?= openroad
ROUTE_COMMON := $(FLOW_COMMON) flow/route_common.tcl flow/route_settings.tcl $(ROUTE_HOOKS)
FINAL        := $(FLOW_BUILD)/12_final
IMAGE_DIR    := $(FLOW_BUILD)/img

STORE_MACRO  := sky130_sram_1kbyte_1rw1r_32x256_8
MAP_MACRO    := sky130_sram_1kbyte_1rw1r_8x1024_8
KLAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
LAYOUT_LEFS  := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                $(filter %.lef,$(FLOW_VIEWS))
LAYOUT_GDS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                $(KIT_DIR)/gds/$(STORE_MACRO).gds $(KIT_DIR)/gds/$(MAP_MACRO).gds

.PHONY: cts groute route eco final extract gds picture congestion-map clock-report path-report route-tests clock-levels hold-paths

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# As the stages before them, each reads the database of the stage before it and writes its own. Arguments:
# stage, database read, script, further inputs.
define route_stage
$(FLOW_STAMPS)/$(1).sha256: FORCE $(2) $(4)
	$$(call write_stamp,$$@,flow/$(3).tcl $(4) $(ROUTE_COMMON) $(2))

$(FLOW_BUILD)/$(1).odb: $(FLOW_STAMPS)/$(1).sha256
	@mkdir -p $(FLOW_BUILD)/logs
	$$(ROUTE_RUN) flow/$(3).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

# Extraction runs in OpenROAD, as sign-off's does, on the DEF of the routed and of the final stage
ROUTE_SPEF := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(FLOW_BUILD)/11_route.$(corner).spef)
FINAL_SPEF := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(FINAL).$(corner).spef)

define extract_stage
$(FLOW_STAMPS)/extract_$(1).sha256: FORCE $(FLOW_BUILD)/$(1).odb
	$$(call write_stamp,$$@,flow/extract.tcl flow/settings.tcl flow/route_settings.tcl $(FLOW_BUILD)/$(1).def $(filter %.lef,$(FLOW_VIEWS)))

$(2) &: $(FLOW_STAMPS)/extract_$(1).sha256
	EXTRACT_STAGE=$(1) $(OPENROAD) -no_init -threads 8 -exit flow/extract.tcl > $(FLOW_BUILD)/logs/extract_$(1).log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/extract_$(1).log; exit 1; }
endef


$(eval $(call route_stage,9_cts,$(PLACED).odb,cts,flow/clock_trunk.tcl))
$(eval $(call route_stage,10_groute,$(FLOW_BUILD)/9_cts.odb,global_route,))
$(eval $(call route_stage,11_route,$(FLOW_BUILD)/10_groute.odb,route,))
$(eval $(call route_stage,11_eco,$(FLOW_BUILD)/11_route.odb,eco,$(ROUTE_SPEF)))
ifeq ($(ECO),)
$(eval $(call route_stage,12_final,$(FLOW_BUILD)/11_eco.odb,final,flow/fill.tcl))
else
include flow/eco.mk
endif
$(eval $(call extract_stage,11_route,$(ROUTE_SPEF)))
$(eval $(call extract_stage,12_final,$(FINAL_SPEF)))


extract: $(FINAL_SPEF)

cts: $(FLOW_BUILD)/9_cts.odb
groute: $(FLOW_BUILD)/10_groute.odb
route: $(FLOW_BUILD)/11_route.odb
ifeq ($(ECO),)
eco: $(FLOW_BUILD)/11_eco.odb
endif
final: $(FINAL).odb

# ---------------------------------------------------------------------------
# Final timing
# ---------------------------------------------------------------------------
# One session for each mode and corner, on the final database and the SPEF of the corner
TIMING_MODES   := func shift
TIMING_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
FINAL_TIMING   := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(FLOW_BUILD)/reports/12_final.$(mode).$(corner).rpt))

.PHONY: final-timing timing-compare timing-compare-negative

$(FLOW_STAMPS)/final_timing.sha256: FORCE $(FINAL_SPEF)
	$(call write_stamp,$@,flow/final_timing.tcl $(ROUTE_COMMON) $(FINAL).def $(FINAL_SPEF))

$(FLOW_BUILD)/reports/12_final.%.rpt: $(FLOW_STAMPS)/final_timing.sha256
	TIMING_MODE=$(word 1,$(subst ., ,$*)) TIMING_CORNER=$(word 2,$(subst ., ,$*)) $(OPENROAD) -no_init -threads 8 -exit flow/final_timing.tcl \
	    > $(FLOW_BUILD)/logs/final_timing_$*.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/final_timing_$*.log; exit 1; }

final-timing: $(FINAL_TIMING)
	@$(PYTHON) scripts/compare_timing.py --flow $(FLOW_BUILD)/reports

# The flow's final timing against the figures of the last sign-off run
timing-compare: $(FINAL_TIMING)
	$(PYTHON) scripts/compare_timing.py --flow $(FLOW_BUILD)/reports --signoff build/signoff/$(TOP)/report.json

# The case sets the sign-off hold of func at ff_n40C_1v95 30 ps under the flow's.
timing-compare-negative:
	@mkdir -p $(FLOW_BUILD)/logs
	@if $(PYTHON) scripts/compare_timing.py --flow tests/cases/timing_compare --signoff tests/cases/timing_compare/report.json \
	    > $(FLOW_BUILD)/logs/timing_compare_negative.log 2>&1; then echo "timing-compare-negative: compare_timing passed a 30 ps gap"; exit 1; fi
	@grep -q "^func   ff_n40C_1v95 .* +0.030  over tolerance" $(FLOW_BUILD)/logs/timing_compare_negative.log
	@grep -q "^1 of 6 sessions differ" $(FLOW_BUILD)/logs/timing_compare_negative.log
	@echo "timing-compare-negative: compare_timing fails a session 30 ps from sign-off"

# ---------------------------------------------------------------------------
# Timing exceptions
# ---------------------------------------------------------------------------
# Endpoints of each exception in both modes, from the final stage's files, which the target never builds.
# Sign-off counts the endpoints of setup and hold for every path exception and adds up the modes, so both
# sums must equal the figures of the last sign-off run.
EXCEPTION_DIR     := $(BUILD)/exceptions
EXCEPTION_SIGNOFF ?= build/signoff/$(TOP)/report.json
EXCEPTION_RUN      = $(OPENROAD) -no_init -threads 8 -exit scripts/exception_endpoints.tcl
EXCEPTION_REPORTS := $(foreach mode,$(TIMING_MODES),$(EXCEPTION_DIR)/exceptions.$(mode).rpt)

.PHONY: exception-report exception-report-negative

exception-report:
	@for file in $(FINAL).def $(FINAL).ss_100C_1v60.spef $(EXCEPTION_SIGNOFF); do \
	    test -f $$file || { echo "exception-report: no $$file"; exit 1; }; done
	@mkdir -p $(EXCEPTION_DIR)
	@for mode in $(TIMING_MODES); do \
	    rm -f $(EXCEPTION_DIR)/exceptions.$$mode.rpt; \
	    EXCEPTION_MODE=$$mode $(EXCEPTION_RUN) > $(EXCEPTION_DIR)/exceptions.$$mode.log 2>&1 \
	        || { tail -20 $(EXCEPTION_DIR)/exceptions.$$mode.log; exit 1; }; \
	    cat $(EXCEPTION_DIR)/exceptions.$$mode.rpt; echo; done
	@counted=$$(awk '/^excepted endpoints, setup and hold / { sum += $$NF; found++ } END { print (found == $(words $(TIMING_MODES)) ? sum : "none") }' $(EXCEPTION_REPORTS)); \
	    timed=$$(awk '/^timed endpoints / { sum += $$NF; found++ } END { print (found == $(words $(TIMING_MODES)) ? sum : "none") }' $(EXCEPTION_REPORTS)); \
	    recorded=$$($(PYTHON) -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]; print(f["excepted_endpoints"], f["timed_endpoints"])' $(EXCEPTION_SIGNOFF)); \
	    test "$$counted $$timed" = "$$recorded" \
	        || { echo "exception-report: $$counted excepted of $$timed timed endpoints, against $$recorded in $(EXCEPTION_SIGNOFF)"; exit 1; }; \
	    echo "exception-report: $$counted excepted of $$timed timed endpoints in both modes, as sign-off recorded"

# The case adds a multicycle path that no path takes to the functional constraints.
exception-report-negative:
	@mkdir -p $(EXCEPTION_DIR)/negative
	@if EXCEPTION_MODE=func EXCEPTION_SDC=tests/cases/exceptions_unmatched.sdc EXCEPTION_REPORT=$(EXCEPTION_DIR)/negative/exceptions.rpt \
	    $(EXCEPTION_RUN) > $(EXCEPTION_DIR)/negative/exceptions.log 2>&1; \
	    then echo "exception-report-negative: exception_endpoints passed an exception that matches nothing"; exit 1; fi
	@grep -q "^FAIL tests/cases/exceptions_unmatched.sdc:9 set_multicycle_path matches no endpoint" $(EXCEPTION_DIR)/negative/exceptions.rpt
	@grep -q "exceptions match no endpoint" $(EXCEPTION_DIR)/negative/exceptions.log
	@echo "exception-report-negative: exception_endpoints fails a multicycle path that matches nothing"

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
gds: $(FINAL).gds

$(FLOW_STAMPS)/gds.sha256: FORCE $(FINAL).odb
	$(call write_stamp,$@,flow/gds.py $(FINAL).def $(LAYOUT_LEFS) $(LAYOUT_GDS) $(KLAYOUT_TECH))

$(FINAL).gds: $(FLOW_STAMPS)/gds.sha256
	$(PYTHON) flow/gds.py --def $(FINAL).def --tech $(KLAYOUT_TECH) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    $(addprefix --gds ,$(LAYOUT_GDS)) --top $(TOP) --out $@ > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/logs/gds.log

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
picture: $(IMAGE_DIR)/12_final.png

$(FLOW_STAMPS)/picture.sha256: FORCE $(FINAL).odb
	$(call write_stamp,$@,flow/picture.tcl $(FINAL).def $(filter %.lef,$(FLOW_VIEWS)))

$(IMAGE_DIR)/12_final.png: $(FLOW_STAMPS)/picture.sha256
	PICTURE_STAGE=12_final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(FLOW_BUILD)/logs/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/picture.log; exit 1; }
	@test -s $(IMAGE_DIR)/$(TOP)_small.png || { echo "picture: no small picture was written"; exit 1; }

# The global route stage leaves 10_groute.overflow.def in place of its database when it overflows.
congestion-map:
	@layout=$$(ls -t $(FLOW_BUILD)/10_groute.overflow.def $(FLOW_BUILD)/10_groute.def 2>/dev/null | head -1); \
	    test -n "$$layout" || { echo "congestion-map: run the global route stage first"; exit 1; }; \
	    $(PYTHON) scripts/congestion_map.py --def $$layout --report $(FLOW_BUILD)/reports/10_groute.rpt.congestion \
	    $(addprefix --lef ,$(filter %.lef,$(FLOW_VIEWS))) --out $(IMAGE_DIR)/10_groute_congestion.png

# ---------------------------------------------------------------------------
# Clock report and checks
# ---------------------------------------------------------------------------
clock-report: $(FINAL_SPEF)
	CLOCK_REPORT_STAGE=12_final $(ROUTE_RUN) scripts/clock_report.tcl > $(FLOW_BUILD)/logs/clock_report.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/clock_report.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/clock_12_final.rpt

path-report: $(FINAL_SPEF)
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    PATH_REPORT_STAGE=12_final PATH_REPORT_CORNER=$$corner $(ROUTE_RUN) scripts/path_report.tcl \
	        > $(FLOW_BUILD)/logs/path_report_$$corner.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/path_report_$$corner.log; exit 1; }; \
	    cat $(FLOW_BUILD)/reports/paths_12_final.$$corner.rpt; done

# The clk tree level by level at the slow corner, and the hold buffers by class at the fast corner: as
# routed, and before the tree stage's hold repair with its buffers taken out
clock-levels: $(FINAL_SPEF)
	CLOCK_LEVELS_STAGE=12_final $(ROUTE_RUN) scripts/clock_levels.tcl > $(FLOW_BUILD)/logs/clock_levels.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/clock_levels.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/clock_levels_12_final.rpt

hold-paths: $(FINAL_SPEF)
	@for run in 12_final:shift:0 12_final:func:0 9_cts:shift:1; do \
	    IFS=: read stage mode unrepaired <<< "$$run"; \
	    HOLD_PATHS_STAGE=$$stage HOLD_PATHS_MODE=$$mode HOLD_PATHS_UNREPAIRED=$$unrepaired $(ROUTE_RUN) scripts/hold_paths.tcl \
	        > $(FLOW_BUILD)/logs/hold_paths_$$stage.$$mode.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/hold_paths_$$stage.$$mode.log; exit 1; }; \
	    cat $(FLOW_BUILD)/reports/hold_paths_$${stage}_$$mode$$([ $$unrepaired = 1 ] && echo _unrepaired).rpt; done

# Each check is seen to fail on a bad input kept in tests/cases.
route-tests: $(FLOW_BUILD)/9_cts.odb timing-compare-negative exception-report-negative
	@if ROUTE_CONGESTION_REPORT=tests/cases/congestion_overflow.rpt $(ROUTE_RUN) flow/route.tcl \
	    > $(FLOW_BUILD)/logs/route_negative.log 2>&1; then echo "route-tests: route passed an overflowing global route"; exit 1; fi
	@grep -q "the global route is over capacity by 3 tracks" $(FLOW_BUILD)/logs/route_negative.log
	@echo "route-tests: route stops on an overflowing global route"
	@if CLOCK_REPORT_STAGE=9_cts CLOCK_REPORT_SDC=tests/cases/clock_report_ideal.sdc $(ROUTE_RUN) scripts/clock_report.tcl \
	    > $(FLOW_BUILD)/logs/clock_report_negative.log 2>&1; then echo "route-tests: clock_report measured an ideal clock"; exit 1; fi
	@grep -q "clk is an ideal clock" $(FLOW_BUILD)/logs/clock_report_negative.log
	@echo "route-tests: clock_report fails on ideal clocks"

# ---------------------------------------------------------------------------
# Hold estimates against the routed layout
# ---------------------------------------------------------------------------
# Each endpoint's hold slack at the fast corner as estimated at the tree and global route stages, against
# the routed layout as the repair after routing times it and as sign-off does. Like the views check, it
# reads the stages that the flow has built and never builds them.
HOLD_DIR      ?= $(BUILD)/hold_estimate
HOLD_THREADS  ?= 4
HOLD_NEGATIVE := $(HOLD_DIR)/negative
HOLD_COMPARE  := $(PYTHON) scripts/hold_estimate.py
HOLD_CASES    := tests/cases/hold_estimate

.PHONY: hold-estimate hold-estimate-negative

hold-estimate:
	@mkdir -p $(HOLD_DIR)
	@for stage in 9_cts 10_groute 11_route; do \
	    HOLD_STAGE=$$stage HOLD_LIST=$(HOLD_DIR)/$$stage.flow.txt HOLD_THREADS=$(HOLD_THREADS) $(ROUTE_RUN) scripts/hold_estimate.tcl \
	        > $(HOLD_DIR)/$$stage.flow.log 2>&1 || { tail -20 $(HOLD_DIR)/$$stage.flow.log; exit 1; }; \
	    tail -1 $(HOLD_DIR)/$$stage.flow.log; done
	@HOLD_STAGE=11_route HOLD_VIEW=signoff HOLD_LIST=$(HOLD_DIR)/11_route.signoff.txt HOLD_THREADS=$(HOLD_THREADS) \
	    $(OPENROAD) -no_init -threads $(HOLD_THREADS) -exit scripts/hold_estimate.tcl \
	    > $(HOLD_DIR)/11_route.signoff.log 2>&1 || { tail -20 $(HOLD_DIR)/11_route.signoff.log; exit 1; }
	@tail -1 $(HOLD_DIR)/11_route.signoff.log
	@for pair in 10_groute:11_route.flow 9_cts:11_route.flow 10_groute:11_route.signoff; do \
	    estimate=$${pair%%:*}; routed=$${pair##*:}; \
	    $(HOLD_COMPARE) --estimate $(HOLD_DIR)/$$estimate.flow.txt --routed $(HOLD_DIR)/$$routed.txt \
	        > $(HOLD_DIR)/$$estimate.$$routed.rpt || exit 1; \
	    echo; cat $(HOLD_DIR)/$$estimate.$$routed.rpt; done

# The comparison must stop on a list without endpoints and on one with an unreadable slack, and pass the
# good list against itself.
hold-estimate-negative:
	@mkdir -p $(HOLD_NEGATIVE)
	@$(HOLD_COMPARE) --estimate $(HOLD_CASES)/routed.txt --routed $(HOLD_CASES)/routed.txt > $(HOLD_NEGATIVE)/good.log 2>&1 \
	    || { cat $(HOLD_NEGATIVE)/good.log; echo "hold-estimate-negative: the good list failed"; exit 1; }
	@for case in empty garbled; do \
	    if $(HOLD_COMPARE) --estimate $(HOLD_CASES)/$$case.txt --routed $(HOLD_CASES)/routed.txt > $(HOLD_NEGATIVE)/$$case.log 2>&1; \
	    then echo "hold-estimate-negative: hold_estimate passed the $$case list"; exit 1; fi; done
	@grep -q "empty.txt lists no endpoint" $(HOLD_NEGATIVE)/empty.log
	@grep -q "garbled.txt:3: cannot read" $(HOLD_NEGATIVE)/garbled.log
	@echo "hold-estimate-negative: hold_estimate fails an empty list and an unreadable slack"

# ---------------------------------------------------------------------------
# Power estimate
# ---------------------------------------------------------------------------
# Standard-cell power of one stage on the workload at the typical corner, by kind of cell: the stage's
# netlist runs the workload, and its net activities go to the power report with placement wires, or with
# the stage's SPEF where it has one. The estimate judges a change at placement or after the tree.
POWER_STAGE  ?= 9_cts
POWER_CORNER := tt_025C_1v80
POWER_DIR    := $(FLOW_BUILD)/power
POWER_SPEF    = $(wildcard $(FLOW_BUILD)/$(POWER_STAGE).$(POWER_CORNER).spef)

.PHONY: power-estimate power-estimate-negative

power-estimate:
	@test -f $(FLOW_BUILD)/$(POWER_STAGE).odb || { echo "power-estimate: no $(FLOW_BUILD)/$(POWER_STAGE).odb"; exit 1; }
	@mkdir -p $(POWER_DIR) $(FLOW_BUILD)/logs
	NETLIST_STAGE=$(POWER_STAGE) NETLIST_FILE=$(POWER_DIR)/$(POWER_STAGE).v $(ROUTE_RUN) scripts/stage_netlist.tcl \
	    > $(FLOW_BUILD)/logs/power_netlist_$(POWER_STAGE).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/power_netlist_$(POWER_STAGE).log; exit 1; }
	$(PYTHON) scripts/workload_activity.py --netlist $(POWER_DIR)/$(POWER_STAGE).v --saif $(POWER_DIR)/$(POWER_STAGE).saif \
	    --simulator "$(call workload_sim,$(POWER_DIR)/$(POWER_STAGE).saif)" --out $(POWER_DIR)/$(POWER_STAGE).activity.tcl
	POWER_STAGE=$(POWER_STAGE) POWER_NETS=$(POWER_DIR)/$(POWER_STAGE).activity.tcl POWER_SPEF=$(POWER_SPEF) \
	    POWER_REPORT=$(FLOW_BUILD)/reports/power_$(POWER_STAGE).rpt $(ROUTE_RUN) scripts/power_estimate.tcl \
	    > $(FLOW_BUILD)/logs/power_$(POWER_STAGE).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/power_$(POWER_STAGE).log; exit 1; }
	@cat $(FLOW_BUILD)/reports/power_$(POWER_STAGE).rpt

# The activity table fails on a SAIF file with a net that lacks its toggle count and on one cut short.
power-estimate-negative:
	@test -f $(POWER_DIR)/$(POWER_STAGE).saif || { echo "power-estimate-negative: run make power-estimate first"; exit 1; }
	@mkdir -p $(POWER_DIR)/negative
	@sed '0,/(TC [0-9]*)/s///' $(POWER_DIR)/$(POWER_STAGE).saif > $(POWER_DIR)/negative/no_count.saif
	@head -c 100000 $(POWER_DIR)/$(POWER_STAGE).saif > $(POWER_DIR)/negative/cut.saif
	@for case in no_count cut; do \
	    if $(PYTHON) scripts/workload_activity.py --convert-only --netlist none --simulator none \
	        --saif $(POWER_DIR)/negative/$$case.saif --out $(POWER_DIR)/negative/$$case.tcl > $(POWER_DIR)/negative/$$case.log 2>&1; \
	    then echo "power-estimate-negative: the $$case SAIF file passed"; exit 1; fi; done
	@grep -q "lacks T0, T1 or TC" $(POWER_DIR)/negative/no_count.log
	@grep -q "unbalanced parenthesis" $(POWER_DIR)/negative/cut.log
	@echo "power-estimate-negative: the activity table fails a net without its toggle count and a file cut short"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# One session a corner and mode for each timing view, from the final database and its own SPEF. The
# sessions write to HANDOFF_RAW, and flow/handoff.py turns what they wrote into the files of HANDOFF.
# The target reads the final stage's files and never builds them: run it after the layout.
HANDOFF       ?= $(FLOW_BUILD)/handoff
HANDOFF_RAW   := $(HANDOFF)_raw
HANDOFF_GDS   ?= $(FINAL).gds
VIEW_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES    := func shift
VIEW_THREADS  ?= 4
VIEW_RUN       = VIEW_RAW=$(HANDOFF_RAW) VIEW_THREADS=$(VIEW_THREADS) $(ROUTE_RUN)
VIEW_SOURCES  := $(FINAL).odb $(FINAL).v $(foreach corner,$(VIEW_CORNERS),$(FINAL).$(corner).spef) \
                 $(FLOW_BUILD)/reports/7_scan_stitch.rpt $(ROUTE_COMMON) flow/views_common.tcl
VIEW_STAMP    := $(HANDOFF_RAW)/sources.sha256
VIEW_LIBS     := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_RAW)/$(TOP).$(mode).$(corner).lib))
VIEW_SDCS     := $(foreach mode,$(VIEW_MODES),$(HANDOFF_RAW)/$(TOP).$(mode).sdc)
VIEW_ABSTRACT := $(addprefix $(HANDOFF_RAW)/$(TOP).,lef pg.v scan_chains.txt)
VIEW_MANIFEST := $(TOP).manifest
MANIFEST_RUN  := $(PYTHON) flow/handoff_manifest.py

.PHONY: handoff handoff-update handoff-manifest handoff-repeat

view_mode   = $(word 1,$(subst ., ,$(1)))
view_corner = $(word 2,$(subst ., ,$(1)))

$(VIEW_STAMP): FORCE
	@for file in $(VIEW_SOURCES) $(HANDOFF_GDS); do test -f $$file || { echo "handoff: no $$file, run the layout first"; exit 1; }; done
	$(call write_stamp,$@,$(VIEW_SOURCES))

$(HANDOFF_RAW)/$(TOP).%.lib: $(VIEW_STAMP) flow/views.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) $(VIEW_RUN) flow/views.tcl \
	    > $(FLOW_BUILD)/logs/views_$*.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/views_$*.log; exit 1; }

$(HANDOFF_RAW)/$(TOP).%.sdc: $(VIEW_STAMP) flow/views_sdc.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	VIEW_MODE=$* $(VIEW_RUN) flow/views_sdc.tcl > $(FLOW_BUILD)/logs/views_$*_sdc.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/views_$*_sdc.log; exit 1; }

$(VIEW_ABSTRACT) &: $(VIEW_STAMP) flow/abstract.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	$(VIEW_RUN) flow/abstract.tcl > $(FLOW_BUILD)/logs/views_abstract.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/views_abstract.log; exit 1; }
	$(PYTHON) scripts/check_abstract.py --lef $(HANDOFF_RAW)/$(TOP).lef --netlist $(FINAL).v

handoff: $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_ABSTRACT)
	$(PYTHON) flow/handoff.py --raw $(HANDOFF_RAW) --flow $(FLOW_BUILD) --gds $(HANDOFF_GDS) --out $(HANDOFF)
	$(MANIFEST_RUN) write --views $(HANDOFF) --out $(HANDOFF)/$(VIEW_MANIFEST)

# The folder of the repository, for a commit. The GDS, netlists and parasitics stay in the build folder, and
# the manifest stands for them.
handoff-update: handoff
	files=$$($(MANIFEST_RUN) committed --views $(HANDOFF)) && rm -rf $(HANDOFF_DIR) && mkdir $(HANDOFF_DIR) \
	    && cp $$files $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)

handoff-manifest: handoff
	cp $(HANDOFF)/$(VIEW_MANIFEST) $(HANDOFF_DIR)/$(VIEW_MANIFEST)

# Every view written, and the GDS merged, once more into a second folder, which must equal the first
HANDOFF_AGAIN := $(FLOW_BUILD)/handoff_again

handoff-repeat: handoff
	rm -rf $(HANDOFF_AGAIN) $(HANDOFF_AGAIN)_raw && mkdir -p $(HANDOFF_AGAIN)_raw
	$(PYTHON) flow/gds.py --def $(FINAL).def --tech $(KLAYOUT_TECH) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    $(addprefix --gds ,$(LAYOUT_GDS)) --top $(TOP) --out $(HANDOFF_AGAIN)_raw/12_final.gds \
	    > $(FLOW_BUILD)/logs/gds_again.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/gds_again.log; exit 1; }
	$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_AGAIN) HANDOFF_GDS=$(HANDOFF_AGAIN)_raw/12_final.gds
	diff -r $(HANDOFF) $(HANDOFF_AGAIN)
	@echo "handoff-repeat: $$(ls $(HANDOFF) | wc -l) files written twice, byte for byte equal"

# ---------------------------------------------------------------------------
# Checks of the hand-off views
# ---------------------------------------------------------------------------
# The timing views in a top against flat timing of the routed block, at every corner and in both modes.
# Like the own checks, these read what the targets above built and never build it.
VIEWS_CHECK    := $(BUILD)/views_check
VIEWS_NEGATIVE := $(VIEWS_CHECK)/negative
CHECK_VIEWS    := $(PYTHON) scripts/check_views.py --views $(HANDOFF) --flow $(FLOW_BUILD) --work $(VIEWS_CHECK)

.PHONY: views-check handoff-tests handoff-manifest-check handoff-manifest-negative

views-check:
	$(CHECK_VIEWS)

# The built views against the committed manifest
handoff-manifest-check:
	$(MANIFEST_RUN) check --views $(HANDOFF) --manifest $(HANDOFF_DIR)/$(VIEW_MANIFEST)

# A copy of the built views must pass against their own manifest, then fail with one view changed, one
# missing, one unlisted and with a manifest line spoilt. The copy is real, since a byte is appended to it.
MANIFEST_NEGATIVE := $(BUILD)/handoff_manifest
MANIFEST_COPY     := $(MANIFEST_NEGATIVE)/views
MANIFEST_CHECK     = $(MANIFEST_RUN) check --views $(MANIFEST_COPY) --manifest $(HANDOFF)/$(VIEW_MANIFEST)

handoff-manifest-negative:
	@rm -rf $(MANIFEST_NEGATIVE) && mkdir -p $(MANIFEST_NEGATIVE) && cp -r $(HANDOFF) $(MANIFEST_COPY)
	@$(MANIFEST_CHECK) > $(MANIFEST_NEGATIVE)/copy.log 2>&1 \
	    || { cat $(MANIFEST_NEGATIVE)/copy.log; echo "handoff-manifest-negative: the copied views failed"; exit 1; }

	@printf '\n' >> $(MANIFEST_COPY)/$(TOP).v.gz
	@if $(MANIFEST_CHECK) > $(MANIFEST_NEGATIVE)/changed.log 2>&1; \
	    then echo "handoff-manifest-negative: handoff_manifest passed a netlist with a byte appended"; exit 1; fi
	@grep -q "^FAIL $(TOP).v.gz has [0-9]* bytes, the manifest [0-9]*$$" $(MANIFEST_NEGATIVE)/changed.log
	@grep -q "^FAIL $(TOP).v.gz differs in SHA-256$$" $(MANIFEST_NEGATIVE)/changed.log
	@grep -q "FAIL 1 of 7 views" $(MANIFEST_NEGATIVE)/changed.log
	@cp $(HANDOFF)/$(TOP).v.gz $(MANIFEST_COPY)/
	@echo "handoff-manifest-negative: handoff_manifest fails a netlist with a byte appended"

	@rm $(MANIFEST_COPY)/$(TOP).tt_025C_1v80.spef.gz
	@if $(MANIFEST_CHECK) > $(MANIFEST_NEGATIVE)/missing.log 2>&1; \
	    then echo "handoff-manifest-negative: handoff_manifest passed without the typical SPEF"; exit 1; fi
	@grep -q "^FAIL $(TOP).tt_025C_1v80.spef.gz is missing$$" $(MANIFEST_NEGATIVE)/missing.log
	@cp $(HANDOFF)/$(TOP).tt_025C_1v80.spef.gz $(MANIFEST_COPY)/
	@echo "handoff-manifest-negative: handoff_manifest fails a missing SPEF"

	@cp $(MANIFEST_COPY)/$(TOP).v.gz $(MANIFEST_COPY)/$(TOP).final.v.gz
	@if $(MANIFEST_CHECK) > $(MANIFEST_NEGATIVE)/unlisted.log 2>&1; \
	    then echo "handoff-manifest-negative: handoff_manifest passed an unlisted view"; exit 1; fi
	@grep -q "^FAIL $(TOP).final.v.gz is built but not in the manifest$$" $(MANIFEST_NEGATIVE)/unlisted.log
	@rm $(MANIFEST_COPY)/$(TOP).final.v.gz
	@echo "handoff-manifest-negative: handoff_manifest fails an unlisted view"

	@sed -f tests/cases/manifest_unreadable.sed $(HANDOFF)/$(VIEW_MANIFEST) > $(MANIFEST_NEGATIVE)/unreadable.manifest
	@test "$$(diff $(HANDOFF)/$(VIEW_MANIFEST) $(MANIFEST_NEGATIVE)/unreadable.manifest | grep -c '^>')" -eq 1 \
	    || { echo "handoff-manifest-negative: the spoil did not change exactly the line of the netlist"; exit 1; }
	@if $(MANIFEST_RUN) check --views $(MANIFEST_COPY) --manifest $(MANIFEST_NEGATIVE)/unreadable.manifest \
	    > $(MANIFEST_NEGATIVE)/unreadable.log 2>&1; \
	    then echo "handoff-manifest-negative: handoff_manifest passed an unreadable manifest line"; exit 1; fi
	@grep -q "unreadable.manifest:[0-9]*: cannot read '$(TOP).v.gz " $(MANIFEST_NEGATIVE)/unreadable.log
	@echo "handoff-manifest-negative: handoff_manifest fails an unreadable manifest line"
	@rm -rf $(MANIFEST_COPY)

# Each check is seen to fail on a bad input kept in tests/cases. The second timing case gives the fast
# corner the slow view, as a session with both corners loaded would write it.
handoff-tests: handoff-manifest-negative
	@mkdir -p $(VIEWS_NEGATIVE)
	@sed -f tests/cases/view_wrong_edge.sed $(HANDOFF)/$(TOP).func.tt_025C_1v80.lib > $(VIEWS_NEGATIVE)/wrong_edge.lib
	@test "$$(diff $(HANDOFF)/$(TOP).func.tt_025C_1v80.lib $(VIEWS_NEGATIVE)/wrong_edge.lib | grep -c '^>')" -eq 2 \
	    || { echo "handoff-tests: the spoil did not change exactly the two checks of fr_ready"; exit 1; }
	@if $(CHECK_VIEWS) --modes func --corners tt_025C_1v80 --drives ideal --label wrong_edge \
	    --view func:tt_025C_1v80=$(VIEWS_NEGATIVE)/wrong_edge.lib > $(VIEWS_NEGATIVE)/wrong_edge.log 2>&1; \
	    then echo "handoff-tests: check_views passed a view that times fr_ready on the falling edge"; exit 1; fi
	@grep -q "FAIL fr_ready input_setup" $(VIEWS_NEGATIVE)/wrong_edge.log
	@grep -q "FAIL fr_ready input_hold" $(VIEWS_NEGATIVE)/wrong_edge.log
	@echo "handoff-tests: check_views fails a view that times fr_ready on the falling edge"
	@if $(CHECK_VIEWS) --modes func --corners ff_n40C_1v95 --drives ideal --label slow_view \
	    --view func:ff_n40C_1v95=$(HANDOFF)/$(TOP).func.ss_100C_1v60.lib > $(VIEWS_NEGATIVE)/slow_view.log 2>&1; \
	    then echo "handoff-tests: check_views passed the slow view at the fast corner"; exit 1; fi
	@grep -q "FAIL tm_ready output_hold" $(VIEWS_NEGATIVE)/slow_view.log
	@echo "handoff-tests: check_views fails the slow view at the fast corner"
	@sed -f tests/cases/abstract_spoilt.sed $(HANDOFF_RAW)/$(TOP).lef > $(VIEWS_NEGATIVE)/abstract.lef
	@if $(PYTHON) scripts/check_abstract.py --lef $(VIEWS_NEGATIVE)/abstract.lef --netlist $(FINAL).v \
	    > $(VIEWS_NEGATIVE)/abstract.log 2>&1; then echo "handoff-tests: check_abstract passed a spoilt abstract"; exit 1; fi
	@grep -q "FAIL input fr_ready has no ANTENNAGATEAREA" $(VIEWS_NEGATIVE)/abstract.log
	@grep -q "FAIL supply pin VDD lies on met4, not on met5 alone" $(VIEWS_NEGATIVE)/abstract.log
	@echo "handoff-tests: check_abstract fails an abstract without an antenna figure and with VDD on met4"
