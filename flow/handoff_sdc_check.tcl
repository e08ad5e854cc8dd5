# Delivered constraints read as an integrator reads them: on the delivered netlist and
# extraction, with the corner's Liberty, without the database or sign-off's helper

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing_figures.tcl]

set corner $::env(HANDOFF_CORNER)
set sdc $::env(SDC_DELIVERED)
set mode [lindex [split [file tail $sdc] .] end-2]

read_physical_libraries
read_corner_libraries $corner $::env(HANDOFF_LIB_DIR)
read_verilog $::env(SDC_NETLIST)
link_design $top
read_spef $::env(SDC_SPEF)

puts "handoff_sdc_check: reading $sdc"
read_sdc $sdc
if {[llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival]} {
    error "handoff_sdc_check: $sdc loaded sign-off's helper"
}
write_timing_figures $::env(SDC_FIGURES) $mode $corner
puts [format "handoff_sdc_check: %s %s worst setup %.3f ps, worst hold %.3f ps" $mode $corner \
          [sta::worst_slack -max] [sta::worst_slack -min]]
