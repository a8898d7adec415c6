# ===========================================================================
# hooks.tcl
# laypnr settings for the tree and routing stages
# ===========================================================================
# Sourced by flow/route_common.tcl when FLOW_HOOKS names this file.

# laypnr sizes every cell together on a setup repair before detailed routing. -few_cells keeps the
# repair on the failing paths, so the routes that it changes stay within capacity.
set route_repair_options {-few_cells}

# Estimates foretell the extraction with the slow corner's rules, which the final timing uses. With the
# platform's wire values alone, the paths into the clock gates of the head tags read 0.6 ns faster before
# routing than after.
proc router_views_hook {} {
    global corner_rc_rules slow_corner
    set_extraction_rules_file [dict get $corner_rc_rules $slow_corner]
    router_trunk_layers_hook
}

# laypnr keeps the layers of set_net_routing for the session alone, so every stage that reads a database
# gives the clock trunk, branch and spine nets their upper layers again. Without them the router took a
# branch round the terminal map on met1 to met3.
proc router_trunk_layers_hook {} {
    global clock_trunk_layers
    set nets [get_nets -quiet {clock_trunk clock_branch_*_net clock_spine_*_net}]
    if {[llength $nets]} { set_net_routing -layers $clock_trunk_layers $nets }
}

# laypnr estimates every corner from one set of rules, so hold repair foretells the fast corner's rules
# instead. With the slow corner's rules, hold at the fast corner read 0.1 ns better before routing than
# sign-off found it.
proc router_hold_views_hook {} {
    global corner_rc_rules fast_corner
    set_extraction_rules_file [dict get $corner_rc_rules $fast_corner]
}

# laypnr's tree builder spends skew on data paths unless told not to, and keeps back part of -max_skew for
# that skew. The block asks for an even tree, so no skew is spent on purpose.
set tree_options {-useful_skew 0 -may_skew 0}
