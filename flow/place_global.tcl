# Global placement, before and after scan stitching

source [file join [file dirname [info script]] common.tcl]

# The first pass places the scan flops for stitching. The second one starts from those
# places, puts in the lockup latches and lets the chains' wires pull on the cells.
if {$::env(PLACE_PASS) eq "first"} {
    load_stage 2_7_scan_swap
    global_placement -timing_driven -routability_driven -density $placement_density
    set stage 3_1_place_global
} else {
    load_stage 3_2_scan_stitch
    global_placement -incremental -timing_driven -routability_driven -density $placement_density
    set stage 3_3_place_global
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $stage
write_verilog $flow_dir/$stage.v
