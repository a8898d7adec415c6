include = "signoff/valance_sched.limits.toml"
name = "valance_sched-hold"
design = "design_hold.json"

# The ingress hold, a metal-only change of the released layout. The netlist is that of the patched RTL's
# synthesis, and the layout that of the change on the released routed database.
[files]
synth = "build/hold/flow/synth/valance_sched.v"
def = "build/hold/flow/12_final.def"
gds = "build/hold/flow/12_final.gds"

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
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = { typical = "build/kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }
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
# Frozen layout
# ===========================================================================
[frozen]
start = "build/flow/12_final.def"
keep = ["base_layers", "placement", "pins", "outline", "ports"]
layers = ["met4", "via4", "met5"]
except = ["u_queue_mgr.free_rows[10]", "net4644", "net9837"]
reason = "a metal-only change on spare cells, routed below met4 with every other net held. The router routes a changed net anew in whole, and three changed nets had wiring on met4 in the release: bit 10 of the free-row count, from which the EMPTY term takes a pin and of which there is no copy below met4, net4644, the data net of read data bit 1, whose flop pin moves to the gate that gives INGRESS its value, and net9837, the input of the logic of tm_ready that clear_busy drives, whose load moves to the gate that adds the hold there, where tm_valid does not reach. Each loses its met4 wire, and nothing is added on met4 or met5. The clock leaf that the HOLD flop joins and the gated clock that it leaves are routed anew below met4 too. Neither had wiring on met4, so neither is an exception here"

# ===========================================================================
# Hand-off views
# ===========================================================================
# make handoff writes each view of handoff/ again into build/hold/flow/handoff, from the layout of the change.
[[rebuilt]]
committed = "handoff/*.lib"
built = "build/hold/flow/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/hold/flow/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/valance_sched.lef.gz"
built = "build/hold/flow/handoff/valance_sched.lef.gz"

[[rebuilt]]
committed = "handoff/*.txt"
built = "build/hold/flow/handoff/*.txt"

[[rebuilt]]
committed = "handoff/*.sh"
built = "build/hold/flow/handoff/*.sh"

[[rebuilt]]
committed = "handoff/valance_sched.manifest"
built = "build/hold/flow/handoff/valance_sched.manifest"

[[rebuilt]]
committed = "handoff/README.rst"
built = "build/hold/flow/handoff/README.rst"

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

# ===========================================================================
# Faults of this design
# ===========================================================================
# The faults of the released block, in copies that patch the RTL of build/hold
# (written by tests/faults/hold/retarget.py), each failing the run that it
# fails on the released bench
[[fault]]
name = "eligible_without_inflight_block"
patch = "tests/faults/hold/eligible_without_inflight_block.patch"
fails = "bench:run/test=review"

[[fault]]
name = "ring_ready_during_clear"
patch = "tests/faults/hold/ring_ready_during_clear.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "ring_write_flag_unheld"
patch = "tests/faults/hold/ring_write_flag_unheld.patch"
fails = "bench:run/test=ring_ratios"

[[fault]]
name = "wait_ignores_acknowledge"
patch = "tests/faults/hold/wait_ignores_acknowledge.patch"
fails = "bench:run/test=ring_ratios"

[[fault]]
name = "waiting_full_closed_padded"
patch = "tests/faults/hold/waiting_full_closed_padded.patch"
fails = "bench:run/test=closes"

[[fault]]
name = "veto_lost_after_selection"
patch = "tests/faults/hold/veto_lost_after_selection.patch"
fails = "bench:run/test=closes"

# The list-full choice keeps the upper MODCOD of a pair of open frames with the
# block count of the lower one; the closes run's list-full step over frames of
# 8, 40 and 16 blocks must fail on it
[[fault]]
name = "list_full_pair_count"
patch = "tests/faults/hold/list_full_pair_count.patch"
fails = "bench:run/test=closes"

[[fault]]
name = "cut_map_access_held"
patch = "tests/faults/hold/cut_map_access_held.patch"
fails = "bench:run/test=ring_ratios"

[[fault]]
name = "mask_held_after_late_close"
patch = "tests/faults/hold/mask_held_after_late_close.patch"
fails = "bench:run/test=hazards"

[[fault]]
name = "idle_append_p0_repeats"
patch = "tests/faults/hold/idle_append_p0_repeats.patch"
fails = "bench:run/test=hazards"

# Each undoes one term of the hold or of EMPTY, passes every other run, and
# must fail the hold case at the end of the resets run
[[fault]]
name = "hold_misses_accept_edge"
patch = "tests/faults/hold/hold_misses_accept_edge.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "empty_ignores_output"
patch = "tests/faults/hold/empty_ignores_output.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "empty_misses_pick"
patch = "tests/faults/hold/empty_misses_pick.patch"
fails = "bench:run/test=resets"
