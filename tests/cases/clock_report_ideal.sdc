# ===========================================================================
# clock_report_ideal.sdc
# Both clocks left ideal, for the clock report's negative test
# ===========================================================================

create_clock -name clk      -period 12.8  [get_ports clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
