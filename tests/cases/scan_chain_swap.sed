# ===========================================================================
# scan_chain_swap.sed
# Swaps the scan inputs of chains 2 and 3
# ===========================================================================
# A chain starts at its first flop, or at the buffer that placement put
# behind the scan_in port
s/\.\(SCD\|A\)(scan_in\[2\])/.\1(scan_in_swapped)/
s/\.\(SCD\|A\)(scan_in\[3\])/.\1(scan_in[2])/
s/\.\(SCD\|A\)(scan_in_swapped)/.\1(scan_in[3])/
