# ===========================================================================
# scan_chain_swap.sed
# Swaps the scan inputs of chains 2 and 3
# ===========================================================================
s/\.SCD(scan_in\[2\])/.SCD(scan_in_swapped)/
s/\.SCD(scan_in\[3\])/.SCD(scan_in[2])/
s/\.SCD(scan_in_swapped)/.SCD(scan_in[3])/
