# ===========================================================================
# eco_hold_route.tcl
# Changed nets routed below met4 around held wiring
# ===========================================================================
# Reads the held copy, in which every other net is special wiring, and routes the changed nets on met1 to
# met3 alone, so that met4, met5 and every held wire stay as they are.

source flow/route_common.tcl

read_views
read_def $build_dir/12_hold_held.def
source $platform_dir/setRC.tcl

# The global router checks every pin against its layers, and the macros' pins stand on met4, so it gets
# met4 with no room on it, and the detailed router gets met3 as its top.
set eco_top_layer met3
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_route_layer-$max_signal_layer
set_global_routing_layer_adjustment $max_signal_layer 1.0

global_route -verbose
set violations_file [report_file 12_hold_route].drc
detailed_route -output_drc $violations_file -droute_end_iter $route_iterations -verbose 1 \
    -bottom_routing_layer $min_route_layer -top_routing_layer $eco_top_layer -bridge_antennas

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# A diode would add a cell, so a net that breaks a rule is routed again with its layer changes made
# below met4 (jumpers), by the router's own antenna repair without diodes.
set antenna_file [report_file 12_hold_route].antenna
set antenna_nets [check_antennas -report_file $antenna_file]

# The held copy breaks same-net spacing and minimum area where a wire was cut into shapes, which the
# released layout does not. Only a violation that names a changed net counts.
set channel [open $::env(ECO_NETS)]
set changed_nets [split [string trim [read $channel]] "\n"]
close $channel
set channel [open $violations_file]
set report_text [read $channel]
close $channel
set violations 0
set held_violations 0
foreach {all sources} [regexp -all -inline {violation type:[^\n]*\n\s*srcs: ([^\n]*)} $report_text] {
    set names [lmap name [regexp -all -inline {net:\S+} $sources] { string map {\\ {}} [string range $name 4 end] }]
    set touches 0
    foreach name $names { if {$name in $changed_nets} { set touches 1 } }
    if {$touches} { incr violations } else { incr held_violations }
}

report_wire_length -summary -detailed_route
write_lines [report_file 12_hold_route] [list \
    "router_violations $violations" \
    "held_copy_only    $held_violations" \
    "antenna_nets      $antenna_nets"]
write_def $build_dir/12_hold_routed.def
if {$violations > 0 || $antenna_nets > 0} {
    error "eco_hold_route: $violations router violations and $antenna_nets antenna nets, see $violations_file and $antenna_file"
}
