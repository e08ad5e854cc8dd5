# Setup and hold of the paths through the change's logic, before and after the change
#
# The change's endpoints are those of every path through an output of a taken spare, found
# in the changed database in each mode at SS and FF. Each endpoint's worst setup and hold
# slack is then written for the database given, on its own extraction, so that the base and
# the changed database can be set side by side. An endpoint that the base lacks (a spare
# flop still on its tie there) is written as absent.

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_scripts hold_eco.tcl]

set database $::env(TIMING_DATABASE)
set plan_file $::env(METAL_PLAN)
set out $::env(TIMING_OUT)

read_db $database/6_final.odb
set_layout_rules
load_mode_scenes $liberty_dir $database/6_final.spef
source $layer_rc_file
set scenes {func_ss func_ff shift_ss shift_ff}

# Endpoints: read from a file, or found through the taken spares
if {[info exists ::env(TIMING_ENDPOINTS)]} {
    set channel [open $::env(TIMING_ENDPOINTS)]
    set endpoints [split [string trim [read $channel]] "\n"]
    close $channel
} else {
    set through {}
    set channel [open $plan_file]
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] eq "cell"} {
            set spare [lindex $line 3]
            set master [lindex $line 2]
            lappend through [get_pins $spare/[expr {[string match SDF* $master] ? "QN" : "Y"}]]
        }
    }
    close $channel
    set found [dict create]
    foreach scene $scenes {
        foreach delay {max min} {
            foreach path [find_timing_paths -path_delay $delay -scenes $scene -through $through \
                              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                dict set found [get_full_name [get_property $path endpoint]] 1
            }
        }
    }
    set endpoints [lsort [dict keys $found]]
    set channel [open $out.endpoints w]
    puts $channel [join $endpoints "\n"]
    close $channel
}

# Worst slack of each endpoint in each scene
set channel [open $out w]
puts $channel "endpoint,scene,setup_ps,hold_ps"
foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        set pin [get_ports -quiet $endpoint]
    }
    foreach scene $scenes {
        if {$pin eq ""} {
            puts $channel "$endpoint,$scene,absent,absent"
            continue
        }
        set values {}
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -scenes $scene -to $pin]
            if {[llength $paths]} {
                lappend values [format %.1f [get_property [lindex $paths 0] slack]]
            } else {
                lappend values untimed
            }
        }
        puts $channel "$endpoint,$scene,[join $values ,]"
    }
}
close $channel
puts "metal_timing: [llength $endpoints] endpoints of the change's paths written to $out"
