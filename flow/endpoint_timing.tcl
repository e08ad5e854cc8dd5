# One endpoint of a routed database, timed by the flow's timer on a given extraction
#
# The flow's timer and sign-off's have read some paths several ps apart. Timing the same
# endpoint on the flow's extraction and on sign-off's, with the same constraints and one
# corner loaded, separates what the extraction adds from what the timer adds.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] libraries.tcl]

set corner $::env(CORRELATION_CORNER)
set delay $::env(CORRELATION_DELAY)
set endpoint $::env(CORRELATION_ENDPOINT)
set lib_dir [expr {[info exists ::env(CORRELATION_LIB_DIR)] ? $::env(CORRELATION_LIB_DIR) : ""}]

read_db $flow_dir/$::env(CORRELATION_STAGE).odb
read_corner_libraries $corner $lib_dir
read_spef $::env(CORRELATION_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]

set pins [get_pins $endpoint]
if {[llength $pins] != 1} {
    error "correlation: no single pin $endpoint"
}
set paths [find_timing_paths -path_delay $delay -to $pins]
if {![llength $paths]} {
    error "correlation: no $delay path to $endpoint"
}
# The slack is read before the report, which searches again and frees the paths found.
set slack [get_property [lindex $paths 0] slack]
report_checks -path_delay $delay -to $pins -digits 2 -fields {cap slew} -format full_clock_expanded
puts [format "correlation: flow timer %s %s %s %.2f ps" $corner $delay $endpoint $slack]
