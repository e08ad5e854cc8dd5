# The block's own timing at its ports, in the terms of its timing model, at one corner

source [file join [file dirname [info script]] handoff_common.tcl]

load_corner
read_spef $out/$top.$corner.spef

set channel [open $::env(HANDOFF_PORT_TIMING) w]
puts $channel "port,direction,check,clock,block_ps,endpoint"

proc record {port direction check path value} {
    global channel
    if {$path eq ""} {
        puts $channel "$port,$direction,$check,,,"
        return
    }
    set clock [get_name [get_property $path endpoint_clock]]
    if {$direction eq "output"} {
        set clock [get_name [get_property $path startpoint_clock]]
    }
    puts $channel [format "%s,%s,%s,%s,%.3f,%s" $port $direction $check $clock $value \
                       [get_full_name [get_property $path endpoint]]]
}

set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]

# Input checks
# The model's setup and hold arcs carry the block's derates but no clock uncertainty,
# which the chip level adds for itself. A constraint is the time before (setup) or after
# (hold) the clock edge at the clock port that the data must keep to.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set inputs 0
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    if {$port in $clock_ports} continue
    # A reset's worst path can end on a gate under its path delay bound, with no clock
    # there, which no setup arc can stand for: the port then has none.
    set setup [find_timing_paths -from [get_ports $port] -path_delay max]
    if {$setup ne "" && [get_property $setup endpoint_clock] eq ""} {
        set setup ""
    }
    if {$setup eq ""} {
        record $port input setup "" ""
    } else {
        set period [get_property [get_property $setup endpoint_clock] period]
        set arrival [get_property [lindex [get_property $setup points] 0] arrival]
        record $port input setup $setup [expr {$period - ($arrival + [get_property $setup slack])}]
    }
    set hold [find_timing_paths -from [get_ports $port] -path_delay min]
    if {$hold ne "" && [get_property $hold endpoint_clock] eq ""} {
        set hold ""
    }
    if {$hold eq ""} {
        record $port input hold "" ""
    } else {
        set arrival [get_property [lindex [get_property $hold points] 0] arrival]
        record $port input hold $hold [expr {$arrival - [get_property $hold slack]}]
    }
    incr inputs
}

# Clock to output
# The model's delay arcs carry no derate, since the chip level derates them as it does
# its own cells. The arrivals are taken without derates to match.
unset_timing_derate
set outputs 0
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    foreach {check side} {late max early min} {
        set path [find_timing_paths -to [get_ports $port] -path_delay $side]
        record $port output $check $path [expr {$path eq "" ? "" : [get_property $path arrival]}]
    }
    incr outputs
}

close $channel
puts "handoff: $corner, $inputs inputs and $outputs outputs written to $::env(HANDOFF_PORT_TIMING)"
