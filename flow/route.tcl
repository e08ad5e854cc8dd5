# Global route, detailed route, fill and the final database

source [file join [file dirname [info script]] common.tcl]

# The clocks are built, so the port budgets count from the trees' mean arrival.
set ::clock_tree_built 1

proc load_routing_stage {name} {
    global clock_wire_layer
    load_stage $name {SS FF}
    set_wire_rc -clock -layer $clock_wire_layer
    set_propagated_clock [all_clocks]
}

proc report_stage_timing {} {
    foreach corner {ss ff} {
        puts "route: worst setup slack at $corner"
        report_checks -path_delay max -corner $corner -format slack_only
        puts "route: worst hold slack at $corner"
        report_checks -path_delay min -corner $corner -format slack_only
    }
    report_checks -path_delay max -corner ss -group_path_count 5 -format end
    report_checks -path_delay min -corner ff -group_path_count 5 -format end
    report_checks -path_delay max -corner ss -digits 1
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    report_design_area
}

set step $::env(ROUTE_STEP)

if {$step eq "global"} {
    load_routing_stage 4_1_cts

    set_global_routing_layer_adjustment M2-$top_signal_layer $routing_adjustment
    global_route -congestion_report_file $flow_dir/logs/5_1_congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_stage_timing

    # Repair on the global routes, then route the changed nets again. Options of the layout
    # tool's own for it come from its hooks, where the settings ask for them.
    if {[info exists ::env(LAYOUT_HOOKS)]} {
        source $::env(LAYOUT_HOOKS)
        global_route_repair_options
    }
    global_route -start_incremental
    hold_spare_flops 1
    repair_design
    repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
    hold_spare_flops 0
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $flow_dir/logs/5_1_congestion_repaired.rpt

    estimate_parasitics -global_routing
    puts "route: after repair on the global routes"
    report_stage_timing
    puts "route: [check_antennas] antenna violations on the global routes"

    # Detailed routing starts only from a global route that meets timing within 5% of the
    # core period. Overflow has already stopped the router, which may not leave congestion.
    set worst [sta::worst_slack -max]
    set limit [expr {-0.05 * [get_property [get_clocks core_clk] period]}]
    if {$worst < $limit} {
        error "route: setup slack of [format %.1f $worst] ps on the global routes, under $limit ps"
    }

    write_guides $flow_dir/5_1_global_route.guide
    save_stage 5_1_global_route

} elseif {$step eq "detail"} {
    load_routing_stage 5_1_global_route
    read_guides $flow_dir/5_1_global_route.guide

    detailed_route -output_drc $flow_dir/logs/5_2_route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $flow_dir/logs/5_2_antennas.rpt]
    puts "route: $antennas antenna violations after detailed routing"

    save_stage 5_2_route

} elseif {$step eq "eco"} {
    # Hold on extracted wires, in both modes
    # Sign-off's hold at FF came out up to 7 ps below the flow's estimate after global
    # routing, and the global-route repair sees only the functional constraints with the
    # test controls free. So the routed design is extracted and timed in sign-off's own
    # modes, and every endpoint under the ECO's target at SS or FF gets a hold buffer in
    # front of it. The resizer would estimate the wires afresh from the placement, so the
    # buffers are put in by hand.
    source [file join $flow_scripts hold_eco.tcl]
    read_db $flow_dir/5_2_route.odb
    set_layout_rules
    set block [ord::get_db_block]
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $flow_dir/5_2_route.spef
    load_mode_scenes $liberty_dir $flow_dir/5_2_route.spef
    source $layer_rc_file
    report_mode_scenes "routed"

    # Existing cells stay where they are.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    global_route -start_incremental
    repair_hold_by_buffers $hold_target $hold_setup_guard $eco_hold_buffer
    detailed_placement
    report_mode_scenes "after the hold buffers, new nets unwired"

    # The new buffers' nets and the nets they split are routed again.
    foreach net [$block getNets] {
        if {![string match hold_eco* [$net getName]]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            foreach other [$inst getITerms] {
                set wired [$other getNet]
                if {$wired ne "NULL" && ![$wired isSpecial] && [$wired getWire] ne "NULL"} {
                    odb::dbWire_destroy [$wired getWire]
                }
            }
        }
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/logs/5_3_eco_drc.rpt -verbose 1

    save_stage 5_3_eco

} else {
    load_routing_stage 5_3_eco

    # Fill
    filler_placement $filler_cells
    global_connect
    check_placement -verbose

    # Routing rules once more, with the fillers in
    set report $flow_dir/logs/6_final_drc.rpt
    drt::check_drc -output_file $report
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "route: $markers routing violations with the fillers in"

    save_stage 6_final
    write_verilog $flow_dir/6_final.v

    # Timing on extracted wires, once the database is written, since extraction drops
    # the router's patches.
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $flow_dir/6_final.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $flow_dir/6_final.spef
    }
    puts "route: clock trees on extracted wires"
    report_clock_latency -digits 1
    foreach corner {ss ff} {
        report_clock_skew -setup -corner $corner -digits 1
        report_clock_skew -hold -corner $corner -digits 1
    }
    report_stage_timing
}
