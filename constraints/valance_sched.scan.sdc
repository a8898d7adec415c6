# ===========================================================================
# valance_sched.scan.sdc
# Scan port budgets, both modes
# ===========================================================================

# Chains 0 to 8 shift on clk and chain 9 on ring_clk. The tester drives and strobes the chains within a
# fifth of the 50 ns shift period.
set scan_input_max  10.0
set scan_output_max 10.0

set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set ring_scan_in   [get_ports {scan_in[9]}]
set ring_scan_out  [get_ports {scan_out[9]}]

set_input_delay  {*}$core_outside -max $scan_input_max  $core_scan_in
set_input_delay  {*}$core_outside -min 0.0              $core_scan_in
set_output_delay {*}$core_outside -max $scan_output_max $core_scan_out
set_output_delay {*}$core_outside -min 0.0              $core_scan_out

set_input_delay  {*}$ring_outside -max $scan_input_max  $ring_scan_in
set_input_delay  {*}$ring_outside -min 0.0              $ring_scan_in
set_output_delay {*}$ring_outside -max $scan_output_max $ring_scan_out
set_output_delay {*}$ring_outside -min 0.0              $ring_scan_out
