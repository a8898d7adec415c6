# Valance-SCHED 64-queue derivative (valance_sched_q64) sign-off limits, from the block specification
kind = "block"
kit = "sky130hd"
cells = 92000                  # ceiling: twice the planned 46,000 placed cells at 64 queues

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Traffic manager, west edge
[[timing.port]]
name = "tm_*"
modes = ["func"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.1]

# ACM update, west edge
[[timing.port]]
name = "acm_*"
modes = ["func"]
input_ns = [0.0, 5.1]

# Framer, east edge
[[timing.port]]
name = "fr_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 3.8]

# Register ring, north edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0.0, 50.0]

# Throughput and latency from the sustained workload
[[goal]]
figure = "bench_throughput_mpps"
min = 15.6

[[goal]]
figure = "bench_pick_interval_cycles"
max = 5

[[goal]]
figure = "bench_enqueue_latency_cycles"
max = 9


# Outline set from the derivative's first placement at 46% starting
# utilization, about 3:2 (core 2,272.86 x 1,515.04 um, die 3,524,036 um2)
[[goal]]
figure = "die_area_um2"
min = 3454000
max = 3533000
