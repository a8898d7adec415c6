# ===========================================================================
# reset_x_fr_valid.sed
# Takes the reset value off the fr_valid flop
# ===========================================================================
/if \(!rst_n\) begin/,/end else begin/{
    /^ *fr_valid +<= 1'b0;$/d
}
