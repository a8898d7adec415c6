# ===========================================================================
# reset_sync_falling_edge.sed
# Moves the synchronizer flops to the falling edge
# ===========================================================================
s/always_ff @(posedge clk or negedge rst_n_in)/always_ff @(negedge clk or negedge rst_n_in)/
