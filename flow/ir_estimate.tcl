# Static drop estimate on the routed design, at TT
#
# Its figures run well above sign-off's (VSS 20.6% against 3.9% on one layout, 2.6% against
# 1.0% on another), since it feeds each net from the grid solver's own source points and not
# over the whole M9 straps. It only compares layouts in minutes, where sign-off's
# workload run takes twenty.

source [file join [file dirname [info script]] common.tcl]

set stage $::env(IR_STAGE)
set ir_activity 0.2
set macro_power_mw {fakeram_256x128 3.0 fakeregfile_128x64 1.5 fakeregfile_64x64 1.5}
read_db $flow_dir/$stage.odb
read_timing_libraries TT
# The constraints alone: the platform's wire values would also replace the layers'
# resistances, which the drop is computed from.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $flow_dir/$stage.spef

# Activity
# A flat activity stands in for the bench's workload, which only sign-off simulates.
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity
report_power

# SRAM power beyond their Liberty, as the specification gives it
foreach inst [macro_instances] {
    set name [$inst getName]
    set liberty [lindex [sta::instance_power [get_cells $name] [sta::cmd_corner]] 3]
    set_pdnsim_inst_power -inst $name \
        -power [expr {$liberty + [dict get $macro_power_mw [[$inst getMaster] getName]] / 1000.0}]
}

foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $flow_dir/logs/ir_$net.csv
}
