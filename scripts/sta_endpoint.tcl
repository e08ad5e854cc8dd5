# One endpoint of a routed netlist, timed by OpenSTA on a given extraction
#
# The same reading as flow/endpoint_timing.tcl in the open timer: the routed netlist, one
# corner's Liberty (standard cells ahead of the macros, so that ps and fF are the units),
# the extraction and the committed constraints. Environment: CORRELATION_PLATFORM,
# CORRELATION_LIB_DIR, CORRELATION_FLAVOURS, CORRELATION_CORNER, CORRELATION_NETLIST,
# CORRELATION_SPEF, CORRELATION_SDC, CORRELATION_DELAY (max or min), CORRELATION_ENDPOINT.

set platform $::env(CORRELATION_PLATFORM)
set corner $::env(CORRELATION_CORNER)
set delay $::env(CORRELATION_DELAY)
set endpoint $::env(CORRELATION_ENDPOINT)

foreach flavour $::env(CORRELATION_FLAVOURS) {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                   OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                   SEQ_%sVT_%s_nldm_220123.lib} {
        read_liberty $::env(CORRELATION_LIB_DIR)/asap7sc7p5t_[format $group $flavour $corner]
    }
}
foreach master {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $::env(CORRELATION_NETLIST)
link_design iommu_slice
read_spef $::env(CORRELATION_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]

set pins [get_pins $endpoint]
if {[llength $pins] != 1} {
    puts "correlation: no single pin $endpoint"
    exit 1
}
set paths [find_timing_paths -path_delay $delay -to $pins]
if {![llength $paths]} {
    puts "correlation: no $delay path to $endpoint"
    exit 1
}
# The slack is read before the report, which searches again and frees the paths found.
set slack [get_property [lindex $paths 0] slack]
report_checks -path_delay $delay -to $pins -digits 2 -fields {cap slew} -format full_clock_expanded
puts [format "correlation: open timer %s %s %s %.2f ps" $corner $delay $endpoint $slack]
