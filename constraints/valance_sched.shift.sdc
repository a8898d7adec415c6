# ===========================================================================
# valance_sched.shift.sdc
# Scan shift mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set core_period 50.0
set ring_period 50.0

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift mode: the reset synchronizers are bypassed, every flop takes its scan data and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/valance_sched.common.sdc

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
source constraints/valance_sched.scan.sdc
