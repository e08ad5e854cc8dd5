# Options of laypnr's own, which the layout steps add to OpenROAD's commands

# Clock tree: a bound on all skew, and on the slew at register clock pins
set cts_tool_options [list -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew]

# Branch balance after the tree: estimates that foretell extraction from the kit's rules,
# and plain estimates again for repair
set clock_balance_wires {
    set_estimate_model forecast
    set_extraction_rules_file $extraction_rules
}
set estimate_wires {set_estimate_model openroad}

# Setup repair on the global routes: where the settings ask for it (repair_reachable_ends),
# every end within reach is closed, not only the worst.
proc global_route_repair_options {} {
    global repair_reachable_ends
    if {[info exists repair_reachable_ends] && $repair_reachable_ends} {
        set_opt_config -close_reachable 1
    }
}
