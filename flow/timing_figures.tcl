# Worst slacks of a timed design, written so that two sessions can be compared: the
# whole design, each pair of clocks and each port, with the clock reconvergence credit
# and without it

proc worst_path {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} {
        return ""
    }
    return [lindex [lsort -real -index 0 [lmap each $paths {list [get_property $each slack] $each}]] 0 1]
}

proc write_timing_figures {file mode corner} {
    set scopes [list design {}]
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            lappend scopes "clocks [get_name $launch]>[get_name $capture]" [list -from $launch -to $capture]
        }
    }

    # Ports in name order, the clock ports left out
    set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
    foreach {direction option} {input -from output -to} {
        set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
        foreach name [lsort [lmap port $ports {get_full_name $port}]] {
            if {$name ni $clock_ports} {
                lappend scopes "$direction $name" [list $option [get_ports $name]]
            }
        }
    }

    set channel [open $file w]
    puts $channel "mode,corner,credit,scope,check,slack_ps,endpoint"
    set enabled $::sta_crpr_enabled
    foreach credit {on off} {
        set ::sta_crpr_enabled [expr {$credit eq "on"}]
        foreach {scope options} $scopes {
            foreach {check delay} {setup max hold min} {
                set path [worst_path $delay {*}$options]
                if {$path eq ""} {
                    puts $channel "$mode,$corner,$credit,$scope,$check,,"
                } else {
                    puts $channel [format "%s,%s,%s,%s,%s,%.3f,%s" $mode $corner $credit $scope $check \
                                       [get_property $path slack] [get_full_name [get_property $path endpoint]]]
                }
            }
        }
    }
    set ::sta_crpr_enabled $enabled
    close $channel
}
