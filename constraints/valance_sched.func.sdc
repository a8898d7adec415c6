# ===========================================================================
# valance_sched.func.sdc
# Functional mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set core_period 12.8
set ring_period 100.0

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode: the reset synchronizers are in use and the scan muxes and clock gate test enables are off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/valance_sched.common.sdc

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# The chains are idle in this mode. scan_in reaches only scan data pins, which scan_en holds off, and scan_out
# carries the last flop of each chain, so both keep the shift budgets to leave no port unconstrained.
source constraints/valance_sched.scan.sdc
