# ===========================================================================
# views_common.tcl
# Folder, threads and modes of the hand-off sessions
# ===========================================================================

set view_raw_dir $::env(VIEW_RAW)
file mkdir $view_raw_dir

# make passes its own thread count, which can be lower than the flow's.
if {[info exists ::env(VIEW_THREADS)]} { set_thread_count $::env(VIEW_THREADS) }

proc mode_sdc {mode} {
    global func_sdc shift_sdc
    dict get [dict create func $func_sdc shift $shift_sdc] $mode
}
