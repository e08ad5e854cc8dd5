# Stand-alone constraints of a routed database in one mode at one corner, for the hand-off

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] libraries.tcl]

set stage $::env(HANDOFF_STAGE)
set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(SDC_SOURCE)
set spef $::env(SDC_SPEF)
set mode [lindex [split [file tail $source_sdc] .] end-1]

# The block as its own timing sees it: committed constraints, sign-off's helper included
read_db $flow_dir/$stage.odb
read_corner_libraries $corner $::env(HANDOFF_LIB_DIR)
read_spef $spef
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# Reference registers
# The timer takes an input delay with a reference pin from the pin's late clock arrival
# for -max and its early one for -min, and an output delay from the early arrival for
# -max and the late one for -min. Both include the derates.
set references {}

proc clock_pin_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $text -> early late]} {
        error "handoff_sdc: no rising $clock arrival at [get_full_name $pin]:\n$text"
    }
    return [list $early $late]
}

proc reference_words {clock} {
    global references
    if {![dict exists $references $clock]} {
        set words [at_mean_arrival $clock]
        if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
            error "handoff_sdc: no reference pin for $clock: $words"
        }
        set pin [lindex $words 3]
        dict set references $clock [list [get_full_name $pin] {*}[clock_pin_arrival $pin $clock]]
    }
    return [list -clock $clock -reference_pin reference:$clock]
}

# Words of an SDC line
set objects {}

proc sdc_number {value} {
    if {[string is integer -strict $value]} {
        return $value
    }
    if {abs($value) < 0.0005} {
        return 0
    }
    return [regsub {\.?0+$} [format %.3f $value] ""]
}

proc sdc_word {word} {
    global objects
    if {[dict exists $objects $word]} {
        return $word
    }
    set items [lmap item [regexp -all -inline {\S+} $word] {
        expr {[string is double -strict $item] ? [sdc_number $item] : $item}
    }]
    if {[llength $items] == 1 && ![regexp {[][${}\\";]} $word]} {
        return [lindex $items 0]
    }
    return "{[join $items]}"
}

proc object_text {command args} {
    global objects
    set text "\[[join [concat $command [lmap word $args {sdc_word $word}]]]\]"
    dict set objects $text 1
    return $text
}

# Commands
set output {}

proc record {command args} {
    global output
    if {[lsearch -exact $args -reference_pin] >= 0} {
        if {$command ni {set_input_delay set_output_delay}} {
            error "handoff_sdc: $command with a reference pin"
        }
        foreach words [fold_reference $command $args] {
            lappend output [join [concat $command [lmap word $words {sdc_word $word}]]]
        }
        return
    }
    lappend output [join [concat $command [lmap word $args {sdc_word $word}]]]
}

# A port delay with a reference pin becomes one line for each of -max and -min, with the
# reference clock pin's arrival added to an input delay and taken from an output delay.
proc fold_reference {command words} {
    global references
    set kept {}
    set sides {}
    set delay_at -1
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -glob -- $word {
            -reference_pin {
                set clock [string range [lindex $words [incr index]] [string length reference:] end]
            }
            -clock {
                lappend kept $word [lindex $words [incr index]]
            }
            -max - -min {
                lappend sides $word
                lappend kept $word
            }
            -clock_fall - -rise - -fall - -level_sensitive {
                error "handoff_sdc: $command $word with a reference pin is not translated"
            }
            -* {
                lappend kept $word
            }
            default {
                if {$delay_at < 0} {
                    set delay_at [llength $kept]
                }
                lappend kept $word
            }
        }
    }
    lassign [dict get $references $clock] pin early late
    if {![llength $sides]} {
        set sides {-max -min}
    }
    set lines {}
    foreach side $sides {
        set line $kept
        if {$side ni $kept} {
            set line [linsert $line $delay_at $side]
        }
        set at [expr {$side in $kept ? $delay_at : $delay_at + 1}]
        set delay [lindex $line $at]
        if {$command eq "set_input_delay"} {
            set delay [expr {$delay + ($side eq "-max" ? $late : $early)}]
        } else {
            set delay [expr {$delay - ($side eq "-max" ? $early : $late)}]
        }
        lappend lines [lreplace $line $at $at $delay]
    }
    return $lines
}

# Translation
# Each command of the committed file runs in an interpreter of its own, where the SDC
# commands record themselves with their arguments resolved and the object queries return
# their own text. A command that is not listed here stops the translation. The helper's
# source line is dropped, and at_mean_arrival answers with a reference that the port
# delays then fold in.
set recorder [interp create -safe]
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
                 set_clock_transition set_propagated_clock set_case_analysis set_timing_derate set_driving_cell
                 set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
                 set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
                 set_max_fanout} {
    interp alias $recorder $command {} record $command
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs
                 all_outputs all_clocks all_registers} {
    interp alias $recorder $command {} object_text $command
}
interp alias $recorder at_mean_arrival {} reference_words
interp alias $recorder source {} list

set channel [open $source_sdc]
set text [read $channel]
close $channel
set pending ""
foreach line [split [string trimright $text] \n] {
    if {$pending eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
        lappend output [string trimright $line]
        continue
    }
    append pending $line \n
    if {[info complete $pending]} {
        interp eval $recorder $pending
        set pending ""
    }
}
if {$pending ne ""} {
    error "handoff_sdc: $source_sdc ends inside a command"
}
interp delete $recorder

# Clock trees
lappend output "" "# Clock trees" "# The routed trees are timed as built, on the extraction." \
    "set_propagated_clock [object_text all_clocks]"

# Header
proc comment {text} {
    set lines {}
    set line "#"
    foreach word [split $text] {
        if {[string length "$line $word"] > 88} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
    return $lines
}

set header [comment "$top, $mode mode, $corner corner: stand-alone constraints (ps, fF)"]
lappend header "#" {*}[comment "Plain SDC: no file is sourced and every value is a number. The numbers\
    come from the routed database $flow_dir, stage $stage, at commit $::env(SDC_COMMIT), timed with\
    its extraction $spef and the $corner Liberty in $::env(HANDOFF_LIB_DIR)."]
lappend header "#" {*}[comment "The port budgets count from the clock arrival at a reference register,\
    the one nearest the mean arrival of its clock's registers. That arrival is added into the delays\
    below: the late arrival to an input's -max and the early one to its -min, the early arrival taken\
    from an output's -max and the late one from its -min."]
set width [tcl::mathfunc::max 19 {*}[lmap {clock reference} $references {string length [lindex $reference 0]}]]
lappend header "#" [format "#   %-9s %-*s %9s %9s" clock $width "reference clock pin" early late]
dict for {clock reference} $references {
    lassign $reference pin early late
    lappend header [format "#   %-9s %-*s %9.3f %9.3f" $clock $width $pin $early $late]
}
lappend header "#" {*}[comment "A timer gives no clock reconvergence credit against a number, so paths\
    into the outputs can come out tighter than in the block's own timing, by the credit between the\
    launching register and the reference register, never looser."]

# Shift: how far apart the two clock pins may arrive, from the block's own timing
if {[info exists ::env(SDC_SHIFT_TOLERANCE)]} {
    set channel [open $::env(SDC_SHIFT_TOLERANCE)]
    set rows [lmap row [split [string trim [read $channel]] \n] {split $row ,}]
    close $channel
    set columns [lindex $rows 0]
    foreach row [lrange $rows 1 end] {
        if {[lindex $row 0] eq "minimum"} {
            set ahead [lindex $row [lsearch -exact $columns ahead_ps]]
            set behind [lindex $row [lsearch -exact $columns behind_ps]]
        }
    }
    if {![info exists ahead] || $ahead eq "" || $behind eq ""} {
        error "handoff_sdc: no minimum row in $::env(SDC_SHIFT_TOLERANCE)"
    }
    lappend header "#" {*}[comment "In shift both clock pins take one tester clock. This database allows\
        $ahead ps between the pins' arrivals with core_clk ahead of ring_clk, and $behind ps with core_clk\
        behind it: the least slack between the two clocks at SS and FF, clock uncertainty included,\
        less $::env(SDC_TIMER_ALLOWANCE) ps for the block's timer against sign-off."]
}
lappend header ""

# Long lines are continued at 100 characters, and runs of blank lines left by the Tcl
# lines are closed up.
set lines {}
foreach line [concat $header $output] {
    if {$line eq "" && (![llength $lines] || [lindex $lines end] eq "")} {
        continue
    }
    while {[string length $line] > 100 && ![string match "#*" $line]} {
        set cut [string last " " $line 96]
        if {$cut < 8} {
            break
        }
        lappend lines "[string range $line 0 [expr {$cut - 1}]] \\"
        set line "    [string range $line [expr {$cut + 1}] end]"
    }
    lappend lines $line
}
set channel [open $::env(SDC_OUTPUT).part w]
puts $channel [join $lines \n]
close $channel
file rename -force $::env(SDC_OUTPUT).part $::env(SDC_OUTPUT)
puts "handoff_sdc: $mode $corner, [llength $output] lines written to $::env(SDC_OUTPUT)"
dict for {clock reference} $references {
    puts [format "handoff_sdc: %s reference %s, early %.3f ps, late %.3f ps" $clock {*}$reference]
}
