# Clock arrival at every register and SRAM clock pin, at one corner

source [file join [file dirname [info script]] common.tcl]

set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set report [open $::env(CLOCK_REPORT) w]
set faults 0

proc say {text} {
    global report
    puts $report $text
    puts "clock_report: $text"
}

proc fault {text} {
    global faults
    say "FAIL  $text"
    incr faults
}

# Design, one corner, functional constraints
# Several corners in one session would mix their latencies, so each corner is a run of its own.
read_db $flow_dir/$stage.odb
read_timing_libraries $corner
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Arrivals are compared without the 5% derates, which the skew and insertion bounds leave out.
unset_timing_derate

if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    set wires "wires from $::env(CLOCK_SPEF)"
} else {
    source $layer_rc_file
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set wires "wires estimated from the placement"
}
say "$stage at $corner, $wires, late arrival of the rising edge without derates, in ps"

set block [ord::get_db_block]

# Sinks: register clock pins and every SRAM clock pin
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
        dict set sinks [sta::sta_to_db_pin $pin] $pin
    }
}
foreach inst [macro_instances] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
        dict set sinks [sta::sta_to_db_pin $pin] $pin
    }
}

# Clock buffers from each clock port to its sinks, through buffers, inverters and clock gates
proc buffers_to_sinks {port sinks} {
    set depths {}
    set front [list [[[ord::get_db_block] findBTerm $port] getNet] 0]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach {net depth} $front {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {[dict exists $sinks $iterm]} {
                    dict set depths $iterm $depth
                    continue
                }
                set master [[[$iterm getInst] getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
                    set step 1
                } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                    set step 0
                } else {
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet] [expr {$depth + $step}]
                    }
                }
            }
        }
        set front $next
    }
    return $depths
}

# min, mean, max and skew of a list of {arrival name}
proc spread {arrivals} {
    set values [lmap entry $arrivals {lindex $entry 0}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

proc table_row {label arrivals} {
    if {![llength $arrivals]} {
        return [format "  %-16s %6d" $label 0]
    }
    return [format "  %-16s %6d %8.1f %8.1f %8.1f %8.1f" $label {*}[spread $arrivals]]
}

# Port registers: those that take a data port or drive one, through buffers and inverters
set clock_pin_of {}
dict for {iterm pin} $sinks {
    dict set clock_pin_of [$iterm getInst] $iterm
}
set port_sinks {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(core_clk|ring_clk|scan_|core_rst_n|ring_rst_n)} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set front [list $net]
    for {set level 0} {$level < 8 && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {([$iterm getIoType] eq "INPUT") != $forward} continue
                set inst [$iterm getInst]
                if {[dict exists $clock_pin_of $inst] && [[$iterm getMTerm] getName] in {D Q QN}} {
                    dict set port_sinks [dict get $clock_pin_of $inst] 1
                } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    foreach other [$inst getITerms] {
                        if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
}

# Clocks of each sink
set clock_of {}
set clockless {}
dict for {iterm pin} $sinks {
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $names]} {
        lappend clockless [get_full_name $pin]
    }
    dict set clock_of $iterm $names
}
if {[llength $clockless]} {
    fault "[llength $clockless] sinks are reached by no clock, such as [lindex $clockless 0]"
}

foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set depths [buffers_to_sinks $port $sinks]
    set all {}
    set registers {}
    set srams {}
    set ports {}
    set unbuffered {}
    set unreached {}
    set missing {}
    dict for {iterm pin} $sinks {
        if {$clock ni [dict get $clock_of $iterm]} continue
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend missing $name
            continue
        }
        if {![dict exists $depths $iterm]} {
            lappend unreached $name
        } elseif {[dict get $depths $iterm] == 0} {
            lappend unbuffered $name
        }
        set entry [list $arrival $name]
        lappend all $entry
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
            lappend srams $entry
        } else {
            lappend registers $entry
        }
        if {[dict exists $port_sinks $iterm]} {
            lappend ports $entry
        }
    }

    say ""
    say [format "%s               sinks      min     mean      max     skew" $clock]
    if {[llength $missing]} {
        fault "[llength $missing] sinks of $clock have no arrival, such as [lindex $missing 0]"
    }
    if {![llength $all]} {
        fault "$clock has no sinks with an arrival"
        continue
    }
    say [table_row "all sinks" $all]
    say [table_row "registers" $registers]
    say [table_row "SRAM clock pins" $srams]
    say [table_row "port registers" $ports]
    set levels [lsort -integer -unique [dict values $depths]]
    say "  clock buffers and inverters from the port: [lindex $levels 0] to [lindex $levels end]"

    # Tree built
    if {[llength $unbuffered]} {
        fault "[llength $unbuffered] sinks of $clock have no clock buffer between the port and their clock pin, such as [lindex $unbuffered 0]"
    }
    if {[llength $unreached]} {
        fault "[llength $unreached] sinks of $clock are not reached from the port through buffers and clock gates, such as [lindex $unreached 0]"
    }

    # Limits
    lassign [spread $all] count low mean high skew
    if {$skew > $clock_max_skew} {
        fault [format "%s skew %.1f ps, above %s ps" $clock $skew $clock_max_skew]
    } else {
        say [format "ok    %s skew %.1f ps, at most %s ps" $clock $skew $clock_max_skew]
    }
    if {$high > $clock_max_insertion} {
        fault [format "%s insertion delay %.1f ps, above %s ps" $clock $high $clock_max_insertion]
    } else {
        say [format "ok    %s insertion delay %.1f ps, at most %s ps" $clock $high $clock_max_insertion]
    }

    # Earliest and latest sinks
    set ranked [lsort -real -index 0 $all]
    foreach {label entries} [list earliest [lrange $ranked 0 4] latest [lreverse [lrange $ranked end-4 end]]] {
        foreach entry $entries {
            say [format "  %-8s %8.1f  %s" $label {*}$entry]
        }
    }
}

close $report
if {$faults} {
    error "clock_report: $faults faults at $corner"
}
