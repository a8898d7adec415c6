include = "signoff/valance_sched_q64.limits.toml"
design = "design_q64.json"

[files]
synth = "build_q64/flow/synth/valance_sched_q64.v"
def = "build_q64/flow/12_final.def"
gds = "build_q64/flow/12_final.gds"

# ===========================================================================
# Modes
# ===========================================================================
[[mode]]
name = "func"
sdc = ["constraints/valance_sched.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/valance_sched.shift.sdc"]

# ===========================================================================
# Macros
# ===========================================================================
# Timing views as the kit ships them; the LEF copies carry antenna gate area on the input pins.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build_q64/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build_q64/kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build_q64/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = { typical = "build_q64/kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

# ===========================================================================
# Structure
# ===========================================================================
[[allow]]
what = "unread_input"
names = ["tm_desc[42]", "tm_desc[43]", "tm_desc[44]", "tm_desc[45]", "tm_desc[46]", "tm_desc[47]", "tm_desc[48]", "tm_desc[49]", "tm_desc[50]", "tm_desc[51]", "tm_desc[52]", "tm_desc[53]", "tm_desc[54]", "tm_desc[55]", "tm_desc[56]", "tm_desc[57]", "tm_desc[58]", "tm_desc[59]", "tm_desc[60]", "tm_desc[61]", "tm_desc[62]", "tm_desc[63]", "acm_update[14]", "acm_update[15]"]
reason = "the specification leaves descriptor bits 63 to 42 and ACM update bits 15 and 14 unused, and they are ignored"

# ===========================================================================
# Crossings
# ===========================================================================
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_request", "u_cfg_regs.ring_acknowledge", "u_cfg_regs.core_ready"]
reason = "four-phase request and acknowledge between the ring node and the registers, and the core's ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_address", "u_ring_node.ring_write_data", "u_ring_node.ring_write"]
reason = "held by the ring node from before its request until the acknowledge, and taken by the core when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.ring_read_data", "u_cfg_regs.ring_status"]
reason = "held by the core from before its acknowledge until the request falls, and taken by the ring node when its synchronized acknowledge rises"

# ===========================================================================
# Scan
# ===========================================================================
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ===========================================================================
# Hand-off views
# ===========================================================================
# make handoff writes the views of the released layout into build_q64/flow/handoff. handoff_q64/ holds the views of the
# ingress hold now, so the released views are judged by the manifest of their release, which the change
# keeps as the record of its start.
[[rebuilt]]
committed = "eco/hold/start/valance_sched_q64.manifest"
built = "build_q64/flow/handoff/valance_sched_q64.manifest"

# ===========================================================================
# Faults of this design
# ===========================================================================
# Each undoes a rule that a review case depends on, and a bench run must fail
[[fault]]
name = "eligible_without_inflight_block"
patch = "tests/faults/eligible_without_inflight_block.patch"
fails = "bench:run/test=review"

[[fault]]
name = "ring_ready_during_clear"
patch = "tests/faults/ring_ready_during_clear.patch"
fails = "bench:run/test=resets"

# Each gives the behaviour of a mutant that once survived, and the run added
# for that mutant must fail
[[fault]]
name = "ring_write_flag_unheld"
patch = "tests/faults/ring_write_flag_unheld.patch"
fails = "bench:run/test=ring_ratios"

[[fault]]
name = "wait_ignores_acknowledge"
patch = "tests/faults/wait_ignores_acknowledge.patch"
fails = "bench:run/test=ring_ratios"

[[fault]]
name = "waiting_full_closed_padded"
patch = "tests/faults/waiting_full_closed_padded.patch"
fails = "bench:run/test=closes"

[[fault]]
name = "veto_lost_after_selection"
patch = "tests/faults/veto_lost_after_selection.patch"
fails = "bench:run/test=closes"

# The list-full choice keeps the upper MODCOD of a pair of open frames with the
# block count of the lower one; the closes run's list-full step over frames of
# 8, 40 and 16 blocks must fail on it
[[fault]]
name = "list_full_pair_count"
patch = "tests/faults/list_full_pair_count.patch"
fails = "bench:run/test=closes"

# The survivor cfg_regs.sv:193 of an intermediate release 1.2 RTL changes no
# output of the simulated netlist. Where the idle and map branches of the
# access state both applied, a terminal-map access whose request is lost as
# the map answers would keep the map state, and the core would take no
# request again. No run had lost a request in that state, and the ring reset
# at each core cycle of an access must fail on it.
[[fault]]
name = "cut_map_access_held"
patch = "tests/faults/cut_map_access_held.patch"
fails = "bench:run/test=ring_ratios"

# ===========================================================================
# Port drivers, loads and test-mode budgets
# ===========================================================================
# Every port: the driver and load of the constraints
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan ports, both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Functional ports keep their functional budgets in shift
[[timing.port]]
name = "tm_*"
modes = ["shift"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.1]

[[timing.port]]
name = "acm_*"
modes = ["shift"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = "fr_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_pct = [0.0, 50.0]

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["*.u_ram/addr0*", "*.u_ram/addr1*", "*.u_ram/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns, the end of their slew tables, which no cell of the kit meets into the pin's load; the constraints hold them to 1.0 ns and the flow repairs them to 0.3 ns"

# Each shows only behind a framer that stalls in bursts, passes the bench of
# release 1.3, and must fail the tag order or pick interval check of the
# hazards run's dense traffic
[[fault]]
name = "mask_held_after_late_close"
patch = "tests/faults/mask_held_after_late_close.patch"
fails = "bench:run/test=hazards"

[[fault]]
name = "idle_append_p0_repeats"
patch = "tests/faults/idle_append_p0_repeats.patch"
fails = "bench:run/test=resets"
