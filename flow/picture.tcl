# ===========================================================================
# picture.tcl
# Layout pictures of a stage from its DEF
# ===========================================================================
# PICTURE_STAGE names the stage (12_final unless set). Run with QT_QPA_PLATFORM=offscreen.

source flow/settings.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "12_final"}]
set image_dir $build_dir/img
file mkdir $image_dir

read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lefs { read_lef $view }
read_def $build_dir/$stage.def

proc draw_pictures {} {
    global stage image_dir top

    set die [[ord::get_db_block] getDieArea]
    set height [ord::dbu_to_microns [$die dy]]
    set resolution [expr {$height / 1000.0}]

    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible false
    save_image -resolution $resolution $image_dir/$stage.png

    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    save_image -resolution $resolution $image_dir/${stage}_placement.png

    # The small picture for the README
    if {$stage eq "12_final"} {
        gui::set_display_controls "Shape Types/Routing/*" visible true
        save_image -resolution [expr {$height / 400.0}] $image_dir/${top}_small.png
    }

    # The changed nets and spare cells of a metal-only change, which PICTURE_NETS and PICTURE_CELLS list
    if {[info exists ::env(PICTURE_NETS)]} {
        gui::clear_selections
        gui::clear_highlights -1
        gui::set_display_controls "Shape Types/Routing/*" visible true
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Nets/*" visible false
        set channel [open $::env(PICTURE_NETS)]
        foreach name [split [string trim [read $channel]] "\n"] {
            select -type Net -name $name -highlight 0
        }
        close $channel
        set channel [open $::env(PICTURE_CELLS)]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^(spare_\S+)} $line -> cell]} { select -type Inst -name $cell -highlight 1 }
        }
        close $channel
        save_image -resolution $resolution $image_dir/${stage}_changed.png
        gui::clear_highlights -1
        gui::set_display_controls "Instances/StdCells/*" visible true
        gui::set_display_controls "Nets/*" visible true
    }

    # Clock trunk, branches and spines, with the tap and trim buffers
    set trunk_nets [lmap net [[ord::get_db_block] getNets] { expr {[regexp {^clock_(trunk|branch_|spine_)} [$net getName]] ? [$net getName] : [continue]} }]
    if {[llength $trunk_nets]} {
        gui::set_display_controls "Shape Types/Routing/*" visible true
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Nets/*" visible false
        foreach net $trunk_nets { select -type Net -name $net -highlight 0 }
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match clock_* [$inst getName]]} { select -type Inst -name [$inst getName] -highlight 1 }
        }
        save_image -resolution $resolution $image_dir/${stage}_clock.png
    }
}

gui::show draw_pictures false
