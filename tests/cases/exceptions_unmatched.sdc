# ===========================================================================
# exceptions_unmatched.sdc
# Functional constraints with an exception that matches nothing
# ===========================================================================

source constraints/valance_sched.func.sdc

# A multicycle path from the ring clock to tm_ready, which a clk flop drives, so no path takes it.
set_multicycle_path 2 -setup -from [get_clocks ring_clk] -to [get_ports tm_ready]
