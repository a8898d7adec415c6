# ===========================================================================
# view_wrong_edge.sed
# Times fr_ready against the falling clock edge
# ===========================================================================
/^    pin("fr_ready") {$/,/^    }$/{
    s/timing_type : setup_rising;/timing_type : setup_falling;/
    s/timing_type : hold_rising;/timing_type : hold_falling;/
}
