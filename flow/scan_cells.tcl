# ===========================================================================
# scan_cells.tcl
# Scan twins of the kit's flip-flops
# ===========================================================================

# sky130_fd_sc_hd__dfrtp_2 -> sky130_fd_sc_hd__sdfrtp_2, edfxtp_1 -> sedfxtp_1; empty for any other cell.
proc scan_twin {master} {
    if {[regexp {^(sky130_fd_sc_hd__)(e?)(df[a-z]+_[0-9]+)$} $master -> kit enable rest]} {
        return "${kit}s${enable}${rest}"
    }
    return ""
}
