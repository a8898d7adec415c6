include = "signoff/valance_sched.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/valance_sched.v"
def = "build/flow/12_final.def"
gds = "build/flow/12_final.gds"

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
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = { typical = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

# ===========================================================================
# Scan
# ===========================================================================
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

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
