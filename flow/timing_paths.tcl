# Worst late path of each kind and unit at the slow corner, on a placed stage or the tree

source [file join [file dirname [info script]] common.tcl]

set stage $::env(PATHS_STAGE)
read_db $flow_dir/$stage.odb
read_timing_libraries
if {![string match 3_* $stage]} {
    set ::clock_tree_built 1
}
read_constraints
if {[info exists ::clock_tree_built]} {
    set_wire_rc -clock -layer $clock_wire_layer
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# The flow leaves the test controls free, and their functional budgets then bind the clock
# gates' enables. Sign-off's functional mode holds them, as the kinds below do.
set test_controls [get_ports {scan_en scan_mode}]
set failing [llength [find_timing_paths -path_delay max -from $test_controls -slack_max 0 \
                          -group_path_count 100000 -endpoint_path_count 1]]
puts [format "timing_paths: as the flow times it: worst %.1f ps, TNS %.1f ps, %d ends failing from the test controls" \
          [sta::worst_slack -max] [sta::total_negative_slack -max] $failing]
set_case_analysis 0 $test_controls
puts [format "timing_paths: test controls held as in functional mode: worst %.1f ps, TNS %.1f ps" \
          [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Kinds of paths, by where they start or end
set rams [get_cells -hierarchical *u_macro]
proc macro_inputs {pattern} {
    return [get_pins -of_objects [get_cells -hierarchical $pattern] -filter "direction == input"]
}
set kinds [list \
    "SRAM read data"              [list -from $rams] \
    "tracker SRAM address, data"  [list -to [macro_inputs u_tracker.*u_macro]] \
    "TLB SRAM address, data"      [list -to [macro_inputs u_tlb.*u_macro]] \
    "other SRAM inputs"           [list -to [macro_inputs {u_walker.*u_macro u_inval.*u_macro}]] \
    "tracker compare stage"       [list -to [get_pins -hierarchical u_tracker.c_*/D]] \
    "tracker decision stage"      [list -to [get_pins -hierarchical u_tracker.d*/D]] \
    "TLB index and compare"       [list -to [get_pins -hierarchical u_tlb.*/D]] \
    "walker"                      [list -to [get_pins -hierarchical u_walker.*/D]] \
    "invalidation engine"         [list -to [get_pins -hierarchical u_inval.*/D]] \
    "front end"                   [list -to [get_pins -hierarchical u_frontend.*/D]] \
    "registers"                   [list -to [get_pins -hierarchical u_regs.*/D]] \
    "ring node"                   [list -to [get_pins -hierarchical u_ring_node.*/D]] \
    "clock gate enables"          [list -to [get_pins -hierarchical */ENA]] \
    "engine inputs"               [list -from [get_ports -filter "direction == input" eng_*]] \
    "engine outputs"              [list -to [get_ports -filter "direction == output" eng_*]] \
    "AXI and host inputs"         [list -from [get_ports -filter "direction == input" {axi_* hinv_*}]] \
    "AXI and host outputs"        [list -to [get_ports -filter "direction == output" {axi_* hinv_*}]] \
]

foreach {kind selection} $kinds {
    set paths [find_timing_paths -path_delay max {*}$selection -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "timing_paths: no path of the kind $kind"
    }
    set path [lindex [lsort -real -index 0 [lmap each $paths {list [get_property $each slack] $each}]] 0 1]
    set failing [llength [find_timing_paths -path_delay max {*}$selection -slack_max 0 \
                              -group_path_count 100000 -endpoint_path_count 1]]
    puts [format "timing_paths: %-28s %7.1f ps, %4d ends failing, %s to %s" $kind [get_property $path slack] \
              $failing [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {capacitance slew fanout}
