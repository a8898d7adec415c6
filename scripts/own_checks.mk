# ===========================================================================
# own_checks.mk
# Scan shift, reset, 512x32, utilization, port wire, spare, area and power checks
# ===========================================================================
# The checks read what the flow has built and never build it, so they judge the latest stage there is.
# Each *-negative target requires its check to fail on a bad input from tests/cases.

PYTHON         ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OWN_FLOW       := $(BUILD)/flow
OWN_DIR        := $(BUILD)/own_checks
OWN_NEGATIVE   := $(OWN_DIR)/negative

include tools/own_checks.mk

.PHONY: own-checks own-checks-negative scan-shift reset-x no-512x32 utilization-check port-wires area-power \
        spare-cells spare-cells-negative scan-shift-negative reset-x-negative no-512x32-negative utilization-negative port-wires-negative \
        area-power-negative reset-fanout reset-fanout-negative scan-shift-reset-negative reset-release \
        reset-release-negative

own-checks: scan-shift reset-x reset-release reset-fanout no-512x32 utilization-check port-wires spare-cells

own-checks-negative: scan-shift-negative scan-shift-reset-negative reset-x-negative reset-release-negative \
                     reset-fanout-negative no-512x32-negative utilization-negative port-wires-negative \
                     spare-cells-negative

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
# SCAN_NETLIST picks another netlist than the latest stage's.
SCAN_NETLIST ?=
SCAN_SHIFT   := $(PYTHON) scripts/scan_shift.py --simulator "$(SCAN_SIM)" --flow $(OWN_FLOW)

scan-shift:
	$(SCAN_SHIFT) --work $(OWN_DIR)/scan_shift $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST))

# The swap needs the first cell of each chain (a flop, or a port buffer) on its scan_in port.
scan-shift-negative:
	@mkdir -p $(OWN_NEGATIVE)
	@sed -f tests/cases/scan_chain_swap.sed $(OWN_FLOW)/8_detail_place.v > $(OWN_NEGATIVE)/scan_swapped.v
	@test "$$(diff $(OWN_FLOW)/8_detail_place.v $(OWN_NEGATIVE)/scan_swapped.v | grep -c '^>')" -eq 2 \
	    || { echo "scan-shift-negative: the swap did not change exactly two scan connections"; exit 1; }
	@if $(SCAN_SHIFT) --work $(OWN_NEGATIVE)/scan_shift --netlist $(OWN_NEGATIVE)/scan_swapped.v \
	    > $(OWN_NEGATIVE)/scan_shift.log 2>&1; then echo "scan-shift-negative: scan_shift passed swapped chains"; exit 1; fi
	@grep -q "FAIL chain 2 never delivers" $(OWN_NEGATIVE)/scan_shift.log
	@grep -q "FAIL chain 3 never delivers" $(OWN_NEGATIVE)/scan_shift.log
	@echo "scan-shift-negative: scan_shift fails a netlist with the inputs of chains 2 and 3 swapped"

# The harness requires both resets high while scan_en is high, as the tester must hold them.
SCAN_RESET_PULSES := $(addprefix --plusarg ,$(shell grep -v '^\#' tests/cases/scan_shift_reset_pulses.txt))

scan-shift-reset-negative:
	@mkdir -p $(OWN_NEGATIVE)
	@test -n "$(SCAN_RESET_PULSES)" || { echo "scan-shift-reset-negative: no pulse in the case"; exit 1; }
	@if $(SCAN_SHIFT) --work $(OWN_NEGATIVE)/scan_shift_reset $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST)) \
	    $(SCAN_RESET_PULSES) > $(OWN_NEGATIVE)/scan_shift_reset.log 2>&1; \
	    then echo "scan-shift-reset-negative: scan_shift passed a shift with reset pulses"; exit 1; fi
	@grep -q "FAIL rst_n 0 and ring_rst_n 1 at the rising edge of clk at 14975.0 ns in shift" $(OWN_NEGATIVE)/scan_shift_reset.log
	@grep -q "FAIL rst_n 1 and ring_rst_n 0 at the rising edge of ring_clk at 29975.0 ns in shift" $(OWN_NEGATIVE)/scan_shift_reset.log
	@grep -q "FAIL rst_n 0 and ring_rst_n 1 fell at 14962.5 ns in shift" $(OWN_NEGATIVE)/scan_shift_reset.log
	@echo "scan-shift-reset-negative: scan_shift fails a shift with rst_n low at rising edge 300 and ring_rst_n" \
	    "low at rising edge 600"

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------
# The RTL in four states, with the SRAM and clock-gate models of the testbench
RESET_FILES := $(wildcard tb/models/*.sv) $(RTL_FILES) scripts/reset_x_tb.sv
# The case takes the reset off the frame_out of the design file, which is the patched copy with ECO=hold.
RESET_FRAME_OUT := $(filter %/frame_out.sv,$(RTL_FILES))

reset-x:
	@mkdir -p $(OWN_DIR)
	@$(call reset_sim,$(RESET_FILES),$(OWN_DIR)/reset_x.log) || { tail -20 $(OWN_DIR)/reset_x.log; exit 1; }
	@grep 'reset_x:' $(OWN_DIR)/reset_x.log
	@test "$$(grep -o 'reset_x: .*' $(OWN_DIR)/reset_x.log | tail -1)" = "reset_x: PASS"

reset-x-negative:
	@mkdir -p $(OWN_NEGATIVE)
	@test "$(words $(RESET_FRAME_OUT))" -eq 1 \
	    || { echo "reset-x-negative: the design file names no single frame_out.sv"; exit 1; }
	@sed -E -f tests/cases/reset_x_fr_valid.sed $(RESET_FRAME_OUT) > $(OWN_NEGATIVE)/frame_out.sv
	@test "$$(diff $(RESET_FRAME_OUT) $(OWN_NEGATIVE)/frame_out.sv | grep -c '^<')" -eq 1 \
	    || { echo "reset-x-negative: the reset of fr_valid is no longer where the case expects it"; exit 1; }
	@if $(call reset_sim,$(patsubst $(RESET_FRAME_OUT),$(OWN_NEGATIVE)/frame_out.sv,$(RESET_FILES)),$(OWN_NEGATIVE)/reset_x.log); \
	    then echo "reset-x-negative: reset_x passed fr_valid without a reset"; exit 1; fi
	@grep -q "reset_x: fr_valid is X" $(OWN_NEGATIVE)/reset_x.log
	@echo "reset-x-negative: reset_x fails an fr_valid flop without a reset"

# The release check of reset_sync, which the testbench and reset_x also carry, on releases at offsets across
# the cycle, and on a copy whose flops take the falling edge. Both read the reset_sync of the design file.
RESET_SYNC    := $(filter %/reset_sync.sv,$(RTL_FILES))
RELEASE_FILES := $(RESET_SYNC) scripts/reset_release_tb.sv

reset-release:
	@mkdir -p $(OWN_DIR)
	@$(call reset_release_sim,$(RELEASE_FILES),$(OWN_DIR)/reset_release.log) || { tail -20 $(OWN_DIR)/reset_release.log; exit 1; }
	@grep 'reset_release:' $(OWN_DIR)/reset_release.log
	@test "$$(grep -o 'reset_release: .*' $(OWN_DIR)/reset_release.log | tail -1)" = "reset_release: PASS"

reset-release-negative:
	@mkdir -p $(OWN_NEGATIVE)
	@test "$(words $(RESET_SYNC))" -eq 1 \
	    || { echo "reset-release-negative: the design file names no single reset_sync.sv"; exit 1; }
	@sed -f tests/cases/reset_sync_falling_edge.sed $(RESET_SYNC) > $(OWN_NEGATIVE)/reset_sync.sv
	@test "$$(diff $(RESET_SYNC) $(OWN_NEGATIVE)/reset_sync.sv | grep -c '^>')" -eq 1 \
	    || { echo "reset-release-negative: the case did not change exactly one clock edge"; exit 1; }
	@if $(call reset_release_sim,$(patsubst $(RESET_SYNC),$(OWN_NEGATIVE)/reset_sync.sv,$(RELEASE_FILES)),$(OWN_NEGATIVE)/reset_release.log); \
	    then echo "reset-release-negative: the release check passed flops on the falling edge"; exit 1; fi
	@grep -q "rst_n_out released at 25.600 ns, off the rising edge of clk" $(OWN_NEGATIVE)/reset_release.log
	@echo "reset-release-negative: the release check fails a synchronizer that releases at the falling edge"

# ---------------------------------------------------------------------------
# Raw reset fanout
# ---------------------------------------------------------------------------
# In func mode each raw reset may reach only the reset pins of its own synchronizer, and a gate that the
# mode's constants close. The placed netlist is always judged, the final one once there is one.
RESET_FANOUT_NETLISTS ?= $(OWN_FLOW)/8_detail_place.v $(wildcard $(OWN_FLOW)/12_final.v)
RESET_FANOUT          := $(PYTHON) scripts/reset_fanout.py --reset rst_n=u_core_reset --reset ring_rst_n=u_ring_reset

reset-fanout:
	$(RESET_FANOUT) $(RESET_FANOUT_NETLISTS)

# The case picks its register, gate and bypass mux from the placed netlist each time and prints the
# lines that the check must give, since a new placement renames nets and cells.
RESET_FANOUT_PLACED ?= $(OWN_FLOW)/8_detail_place.v
RESET_FANOUT_REACH  := $(OWN_NEGATIVE)/reset_fanout_reach

reset-fanout-negative:
	@mkdir -p $(OWN_NEGATIVE)
	@$(PYTHON) tests/cases/reset_fanout_reach.py $(RESET_FANOUT_PLACED) $(RESET_FANOUT_REACH).v > $(RESET_FANOUT_REACH).txt
	@test "$$(diff $(RESET_FANOUT_PLACED) $(RESET_FANOUT_REACH).v | grep -c '^>')" -eq 3 \
	    || { echo "reset-fanout-negative: the case did not change exactly three connections"; exit 1; }
	@test "$$(grep -c '^FAIL ' $(RESET_FANOUT_REACH).txt)" -eq 3 \
	    || { echo "reset-fanout-negative: the case did not give three expected lines"; exit 1; }
	@if $(RESET_FANOUT) $(RESET_FANOUT_REACH).v > $(OWN_NEGATIVE)/reset_fanout.log 2>&1; \
	    then echo "reset-fanout-negative: reset_fanout passed raw resets on core logic"; exit 1; fi
	@while IFS= read -r line; do grep -qF "reset_fanout: $$line" $(OWN_NEGATIVE)/reset_fanout.log \
	    || { echo "reset-fanout-negative: missing reset_fanout: $$line"; exit 1; }; done < $(RESET_FANOUT_REACH).txt
	@sed 's/^/reset-fanout-negative: expected and found: /' $(RESET_FANOUT_REACH).txt
	@echo "reset-fanout-negative: reset_fanout fails raw resets on a core flop, a core gate and a bypass mux" \
	    "whose select is no longer test_mode"

# ---------------------------------------------------------------------------
# No 512x32
# ---------------------------------------------------------------------------
no-512x32:
	$(KLAYOUT_PYTHON) scripts/check_no_512x32.py --flow $(OWN_FLOW) --kit $(BUILD)/kit

no-512x32-negative:
	@rm -rf $(OWN_NEGATIVE)/kit && mkdir -p $(OWN_NEGATIVE)/kit/sky130_sram_macros/lef
	@touch $(OWN_NEGATIVE)/kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
	@$(KLAYOUT_PYTHON) tests/cases/layout_512x32.py $(OWN_NEGATIVE)/layout_512x32.gds
	@if $(KLAYOUT_PYTHON) scripts/check_no_512x32.py --flow $(OWN_FLOW) --kit $(OWN_NEGATIVE)/kit \
	    tests/cases/netlist_512x32.v $(OWN_NEGATIVE)/layout_512x32.gds > $(OWN_NEGATIVE)/no_512x32.log 2>&1; \
	    then echo "no-512x32-negative: check_no_512x32 passed files of the 512x32"; exit 1; fi
	@grep -q "FAIL tests/cases/netlist_512x32.v names the 512x32" $(OWN_NEGATIVE)/no_512x32.log
	@grep -q "FAIL GDS $(OWN_NEGATIVE)/layout_512x32.gds holds cells of the 512x32" $(OWN_NEGATIVE)/no_512x32.log
	@grep -q "FAIL kit .*sky130_sram_2kbyte_1rw1r_32x512_8.lef is a file of the 512x32" $(OWN_NEGATIVE)/no_512x32.log
	@echo "no-512x32-negative: check_no_512x32 fails a netlist, a GDS and a kit copy with the 512x32"

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
# The specification's starting utilization, within half a point, on the DEF that enters placement. The
# outline is judged by the placed area that it was derived from (flow/settings.tcl), since a later netlist
# with less area keeps it.
STARTING_UTILIZATION := 0.46
UTILIZATION_POINTS   := 0.005

utilization-check:
	$(PYTHON) scripts/utilization.py $(OWN_FLOW)/5_scan_swap.def --final --outline \
	    --target $(STARTING_UTILIZATION) --tolerance $(UTILIZATION_POINTS)

utilization-negative:
	@mkdir -p $(OWN_NEGATIVE)
	@if $(PYTHON) scripts/utilization.py tests/cases/utilization_scan_swapped.def --target $(STARTING_UTILIZATION) \
	    --tolerance $(UTILIZATION_POINTS) > $(OWN_NEGATIVE)/utilization.log 2>&1; \
	    then echo "utilization-negative: utilization passed a core at 60%"; exit 1; fi
	@grep -q "FAIL starting utilization 0.6034 is not within" $(OWN_NEGATIVE)/utilization.log
	@if $(PYTHON) scripts/utilization.py tests/cases/utilization_scan_swapped.def --outline --target $(STARTING_UTILIZATION) \
	    --tolerance $(UTILIZATION_POINTS) > $(OWN_NEGATIVE)/utilization_outline.log 2>&1; \
	    then echo "utilization-negative: utilization passed the outline of a core at 60%"; exit 1; fi
	@grep -q "FAIL starting utilization [0-9.]* is not within" $(OWN_NEGATIVE)/utilization_outline.log
	@echo "utilization-negative: utilization fails a small core, by the netlist and by the outline area"

# ---------------------------------------------------------------------------
# Port wires
# ---------------------------------------------------------------------------
# Every signal port reaches exactly one cell within PORT_WIRES_BOUND um, in distance and in routed wire.
# The final DEF is judged once there is one, and the placed DEF before, by distance alone and with the
# clock ports left out, since their first cell is the root of a tree that is not yet built. The inputs
# that the specification leaves unused reach no cell at any stage.
FLOW_HOME          ?= /opt/orfs/flow
PORT_WIRES_BOUND   := 50
PORT_WIRES_UNREAD  := --exempt 'tm_desc[63:42]=unused by the specification, drives nothing' \
                      --exempt 'acm_update[15:14]=unused by the specification, drives nothing'
PORT_WIRES_PLACED  := --placed --exempt 'clk=no clock tree before the tree stage' \
                      --exempt 'ring_clk=no clock tree before the tree stage'
PORT_WIRES_DEF     ?= $(if $(wildcard $(OWN_FLOW)/12_final.def),$(OWN_FLOW)/12_final.def,$(OWN_FLOW)/8_detail_place.def)
PORT_WIRES_OPTIONS ?= $(PORT_WIRES_UNREAD) $(if $(filter %/8_detail_place.def,$(PORT_WIRES_DEF)),$(PORT_WIRES_PLACED))
PORT_WIRES_LEFS    := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
PORT_WIRES         := $(PYTHON) scripts/port_wires.py --bound $(PORT_WIRES_BOUND)

port-wires:
	$(PORT_WIRES) $(PORT_WIRES_DEF) --lef $(PORT_WIRES_LEFS) $(OWN_FLOW)/views/*.lef $(PORT_WIRES_OPTIONS)

port-wires-negative:
	@mkdir -p $(OWN_NEGATIVE)
	@$(PORT_WIRES) tests/cases/port_wires_near.def --lef $(PORT_WIRES_LEFS) > $(OWN_NEGATIVE)/port_wires_near.log 2>&1 \
	    || { tail -5 $(OWN_NEGATIVE)/port_wires_near.log; echo "port-wires-negative: port_wires failed the near case"; exit 1; }
	@if $(PORT_WIRES) tests/cases/port_wires_far.def --lef $(PORT_WIRES_LEFS) > $(OWN_NEGATIVE)/port_wires_far.log 2>&1; \
	    then echo "port-wires-negative: port_wires passed the far case"; exit 1; fi
	@grep -q "FAIL port a_in cell u_a_in is 130.1 um from the pin; net is routed over 130.1 um" $(OWN_NEGATIVE)/port_wires_far.log
	@grep -q "FAIL port b_in has no cell on its net" $(OWN_NEGATIVE)/port_wires_far.log
	@grep -q "FAIL port c_in has no net" $(OWN_NEGATIVE)/port_wires_far.log
	@grep -q "FAIL port z_out has 2 cells on its net (u_z_out, u_spy)" $(OWN_NEGATIVE)/port_wires_far.log
	@sed -f tests/cases/port_wires_unparsed.sed tests/cases/port_wires_near.def > $(OWN_NEGATIVE)/port_wires_unparsed.def
	@test "$$(diff tests/cases/port_wires_near.def $(OWN_NEGATIVE)/port_wires_unparsed.def | grep -c '^>')" -eq 1 \
	    || { echo "port-wires-negative: the sed script did not change exactly one line"; exit 1; }
	@if $(PORT_WIRES) $(OWN_NEGATIVE)/port_wires_unparsed.def --lef $(PORT_WIRES_LEFS) \
	    > $(OWN_NEGATIVE)/port_wires_unparsed.log 2>&1; then echo "port-wires-negative: port_wires passed an unparsed line"; exit 1; fi
	@grep -q "FAIL $(OWN_NEGATIVE)/port_wires_unparsed.def:14: cannot parse component line" $(OWN_NEGATIVE)/port_wires_unparsed.log
	@echo "port-wires-negative: port_wires passes the near case and fails a far buffer, a shared output, ports without" \
	    "a cell or a net, and a line that it cannot parse"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Every group holds the same kinds, each cell fixed, on the latest placed or routed DEF.
SPARE_GROUPS := 33
SPARE_CELLS  := 13
SPARE_DEF    ?= $(PORT_WIRES_DEF)
SPARE_CHECK  := $(PYTHON) scripts/spare_cells.py --groups $(SPARE_GROUPS) --cells $(SPARE_CELLS)

spare-cells:
	$(SPARE_CHECK) $(SPARE_DEF)

spare-cells-negative:
	@mkdir -p $(OWN_NEGATIVE)
	@sed -f tests/cases/spare_moved.sed $(SPARE_DEF) > $(OWN_NEGATIVE)/spare_moved.def
	@test "$$(diff $(SPARE_DEF) $(OWN_NEGATIVE)/spare_moved.def | grep -c '^>')" -eq 2 \
	    || { echo "spare-cells-negative: the case did not change exactly two spare cells"; exit 1; }
	@if $(SPARE_CHECK) $(OWN_NEGATIVE)/spare_moved.def > $(OWN_NEGATIVE)/spare_cells.log 2>&1; \
	    then echo "spare-cells-negative: spare_cells passed a moved and a changed spare"; exit 1; fi
	@grep -q "FAIL spare_05_nand2_0 is PLACED, not fixed" $(OWN_NEGATIVE)/spare_cells.log
	@grep -q "FAIL group 07 holds .*mux2i_1" $(OWN_NEGATIVE)/spare_cells.log
	@echo "spare-cells-negative: spare_cells fails a spare that is no longer fixed and a group with another kind"

# ---------------------------------------------------------------------------
# Area and power by kind
# ---------------------------------------------------------------------------
# Both targets read the power table of the sign-off command, so they run after it and stay out of
# own-checks. AREA_LEFS names other cell and macro LEFs than the flow settings' ones.
AREA_POWER_TABLE ?= build/signoff/$(TOP)/power/instances.tsv
AREA_LEFS        ?=
AREA_POWER       := $(PYTHON) scripts/area_power.py --flow $(OWN_FLOW) $(if $(AREA_LEFS),--lef $(AREA_LEFS))

area-power:
	@mkdir -p $(OWN_DIR)
	@$(AREA_POWER) --power $(AREA_POWER_TABLE) > $(OWN_DIR)/area_power.txt || { cat $(OWN_DIR)/area_power.txt; exit 1; }
	@cat $(OWN_DIR)/area_power.txt

area-power-negative:
	@mkdir -p $(OWN_NEGATIVE)
	@sed -f tests/cases/power_row_missing.sed $(AREA_POWER_TABLE) > $(OWN_NEGATIVE)/power_row_missing.tsv
	@test "$$(diff $(AREA_POWER_TABLE) $(OWN_NEGATIVE)/power_row_missing.tsv | grep -c '^<')" -eq 1 \
	    || { echo "area-power-negative: the case did not drop exactly one power row"; exit 1; }
	@if $(AREA_POWER) --power $(OWN_NEGATIVE)/power_row_missing.tsv \
	    > $(OWN_NEGATIVE)/area_power.log 2>&1; then echo "area-power-negative: area_power passed a table without a row"; exit 1; fi
	@grep -q 'FAIL instances without a power row: 1, such as u_ring_node.ring_out_data\[0\]\$$_DFF_P_' $(OWN_NEGATIVE)/area_power.log
	@echo "area-power-negative: area_power fails a power table that lacks the row of one flop"
