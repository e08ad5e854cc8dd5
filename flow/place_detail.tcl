# Repair and detailed placement, with the placed timing at the slow corner

source [file join [file dirname [info script]] common.tcl]

load_stage 3_3_place_global

# Spare cells (flow/spares.tcl) stand FIRM through global placement and are legalized with
# the rest here.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
if {$released} {
    puts "place: $released spare cells released to the legalizer"
}

estimate_parasitics -placement
hold_spare_flops 1
repair_design
# Repair aims past the clock by the room that the kit update's 12% more wire capacitance
# on M2 to M7 will take.
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# SLVT on the paths that still miss the margin
if {[info exists slvt_cells]} {
    swap_slvt place $setup_margin
}
hold_spare_flops 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -path_group core_clk -group_path_count 5 -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Room for the kit update, which raises the capacitance of M2 to M7 by 12%
proc scale_wire_capacitance {factor} {
    global layer_rc_file
    set channel [open $layer_rc_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        } elseif {[regexp {^set_wire_rc (-\w+) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
            set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        }
    }
    close $channel
}
if {$wire_capacitance_report != 1.0} {
    scale_wire_capacitance $wire_capacitance_report
    estimate_parasitics -placement
    puts "place: worst setup slack with 12% more capacitance on M2 to M7"
    report_worst_slack -max -digits 1
    scale_wire_capacitance 1.0
    estimate_parasitics -placement
}

report_flavours place

save_stage 3_4_place_detail
write_verilog $flow_dir/3_4_place_detail.v
