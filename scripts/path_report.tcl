# ===========================================================================
# path_report.tcl
# Named paths of the block at the slow corner
# ===========================================================================
# PATH_REPORT_STAGE names the database (12_final unless set), read with its SPEF where it has one. At the slow corner each group gives its worst
# setup path with its slack and its main stages: launch clock, cells and wires of 0.2 ns or more, and
# capture. At the fast corner (PATH_REPORT_CORNER) each macro gives its worst input hold path.

source flow/route_common.tcl

set stage  [expr {[info exists ::env(PATH_REPORT_STAGE)] ? $::env(PATH_REPORT_STAGE) : "12_final"}]
set corner [expr {[info exists ::env(PATH_REPORT_CORNER)] ? $::env(PATH_REPORT_CORNER) : $slow_corner}]
set ::env(SIGNOFF_CORNER) $corner
# Stages before the tree have ideal clocks, and stages without their own SPEF take placement estimates.
set ::clock_tree_built [expr {[scan $stage %d] >= 9}]
read_corners $stage [list $corner]
set spef $build_dir/$stage.$corner.spef
if {[file exists $spef]} {
    read_spef -corner $corner $spef
} else {
    estimate_parasitics -placement
}
read_sdc $func_sdc

# ---------------------------------------------------------------------------
# Path groups
# ---------------------------------------------------------------------------
proc cells_matching {pattern} {
    set found {}
    foreach cell [get_cells *] {
        if {[regexp $pattern [get_full_name $cell]]} { lappend found $cell }
    }
    if {![llength $found]} { error "path_report: no cell matches $pattern" }
    return $found
}

proc clock_pins {cells} { return [get_pins -of_objects $cells -filter "is_register_clock == 1"] }
proc data_pins {cells} { return [get_pins -of_objects $cells -filter "direction == input && is_register_clock == 0"] }

set level2   [cells_matching {^u_selector\.g_tree\[(1[6-9]|2[0-9]|3[01])\]\.g_held}]
set level4   [cells_matching {^u_selector\.g_tree\[[4-7]\]\.g_held}]
set caught   [cells_matching {^u_queue_mgr\.g_catch\[[0-3]\]\.w[01]_data}]
set banks    [get_cells -hier * -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"]
set macros   [get_cells -hier * -filter "ref_name =~ sky130_sram_*"]
set ingress  [get_ports {tm_valid tm_desc[*]}]
set acm      [get_ports {acm_valid acm_update[*]}]
set output_registers [cells_matching {^u_frame_out\.}]

# Functional data pins of the registers, without the scan inputs
set functional_pins [lmap pin [all_registers -data_pins] {
    expr {[get_name $pin] in {SCD SCE} ? [continue] : $pin}
}]

set groups [list \
    "P0 head tags to level 2"      [list -to [data_pins $level2]] \
    "P1 level 2 to level 4"        [list -from [clock_pins $level2] -to [data_pins $level4]] \
    "P2 level 4 to winner, store"  [list -from [clock_pins $level4]] \
    "P3 store read to catching"    [list -through [get_pins -of_objects $banks -filter "name =~ dout1*"]] \
    "P4 catching to selection"     [list -from [clock_pins $caught] -to $functional_pins] \
    "register to register"         [list -from [all_registers -clock_pins] -to $functional_pins] \
    "fr_ready to output registers" [list -from [get_ports fr_ready]] \
    "traffic manager inputs"       [list -from $ingress] \
    "ACM inputs"                   [list -from $acm] \
]
foreach macro $macros {
    foreach port {dout0 dout1} {
        set pins [get_pins -of_objects $macro -filter "name =~ ${port}*"]
        if {![llength [get_nets -quiet -of_objects $pins]]} continue
        lappend groups "[get_full_name $macro] $port" [list -through $pins]
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
proc stages {path} {
    set lines {}
    set previous 0.0
    set points [get_property $path points]
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set step [expr {$arrival - $previous}]
        if {$step >= 0.2 || $point eq [lindex $points 0] || $point eq [lindex $points end]} {
            lappend lines [format "    %7.3f %+7.3f  %s" $arrival $step [get_full_name $pin]]
        }
        set previous $arrival
    }
    return $lines
}

proc worst_path {delay options} {
    return [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$options] 0]
}

if {$corner eq $fast_corner} {
    # Hold into the macro inputs, with the constraints' early check factor and with the corner's own
    set lines [list "stage $stage, corner $corner, mode func, worst hold path into the inputs of each macro (ns)"]
    set macro_inputs {}
    foreach macro $macros {
        lappend macro_inputs $macro [get_pins -of_objects $macro -filter "direction == input && is_register_clock == 0"]
    }
    foreach {label factor} [list "early check factor of the constraints" {} "early check factor 0.553" 0.553] {
        if {$factor ne ""} { set_timing_derate -cell_check -early $factor [get_lib_cells */sky130_sram_*] }
        lappend lines "" $label
        foreach {macro pins} $macro_inputs {
            set path [worst_path min [list -to $pins]]
            if {$path eq ""} { error "path_report: no hold path into [get_full_name $macro]" }
            lappend lines [format "  %-40s slack %7.3f  %s -> %s" [get_full_name $macro] [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
} else {
    set lines [list "stage $stage, corner $corner, mode func, worst setup path of each group (ns)"]

    # Slew at the macro pins that the kit limits to 0.04 ns
    set worst_slew 0.0
    set limited [get_pins -of_objects $macros -filter "name =~ addr0* || name =~ addr1* || name =~ wmask0*"]
    foreach pin $limited {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
    }
    if {![info exists worst_pin]} { error "path_report: no slew at the macro address and mask pins" }
    lappend lines "" [format "%-34s %7.3f  at %s, %d pins" "macro address and mask slew" $worst_slew $worst_pin [llength $limited]]

    foreach {name options} $groups {
        set path [worst_path max $options]
        if {$path eq ""} {
            if {[string match "*.u_ram *" $name]} { lappend lines "" [format "%-34s no path: the port is not read" $name]; continue }
            error "path_report: no path in group '$name'"
        }
        lappend lines "" [format "%-34s slack %7.3f  %s -> %s" $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        lappend lines {*}[stages $path]
    }
}
write_lines [report_file paths_$stage.$corner] $lines
puts [join $lines \n]
