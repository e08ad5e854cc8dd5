# scan_en against the capture edge at every scan-enable pin, at one corner

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] libraries.tcl]

set corner $::env(SCAN_ENABLE_CORNER)
set sdc $::env(SCAN_ENABLE_SDC)
set spef $::env(SCAN_ENABLE_SPEF)
set lib_dir [expr {[info exists ::env(SCAN_ENABLE_LIB_DIR)] ? $::env(SCAN_ENABLE_LIB_DIR) : $liberty_dir}]
set report [open $::env(SCAN_ENABLE_REPORT) w]
set faults 0

proc say {text} {
    global report
    puts $report $text
    puts "scan_enable: $text"
}

proc fault {text} {
    global faults
    say "FAIL  $text"
    incr faults
}

proc stop {text} {
    global report
    say "FAIL  $text"
    close $report
    error "scan_enable: $text"
}

# Shift period
set channel [open $::env(SHIFT_SDC)]
set shift_text [read $channel]
close $channel
if {![regexp -line {^set shift_period (\d+)$} $shift_text -> shift_period]} {
    stop "no shift period in $::env(SHIFT_SDC)"
}

# Design, one corner, extraction, functional constraints
read_db $flow_dir/6_final.odb
read_corner_libraries $corner $lib_dir
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]

set libraries [lmap library [get_libs asap7sc7p5t_*] {get_name $library}]
set foreign [lsearch -all -inline -not $libraries *_${corner}_*]
if {![llength $libraries] || [llength $foreign]} {
    stop "the cells' Liberty is not that of $corner alone: [join $libraries]"
}

say "$flow_dir/6_final at $corner, commit $::env(SCAN_ENABLE_COMMIT)"
say "wires from $spef, Liberty from $lib_dir"
say "constraints $sdc without the case analysis on scan_en, shift period $shift_period ps from $::env(SHIFT_SDC)"

# The functional constraints hold scan_en at 0, so only that case analysis is taken off. Its
# input delay, the derates and the rest stay. scan_mode keeps its own.
unset_case_analysis [get_ports scan_en]

# Pins that scan_en reaches, by cell and pin
proc kind {pin} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    regsub {x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} $master {} family
    return "$family [get_property $pin lib_pin_name]"
}

set reached {}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    dict set reached [get_full_name $pin] [kind $pin]
}
if {![dict size $reached]} {
    stop "scan_en reaches no endpoint"
}

# Checks from scan_en into pins of one clock, rising and falling, each as
# {figure arrival margin uncertainty insertion clock}. Path end methods give seconds. Both
# sides count from their pin: the driving cell's delay at scan_en and at the clock port is
# taken off, its slew kept.
proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc checks {delay clock} {
    global reached
    set found {}
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
                  -group_path_count [expr {2 * [dict size $reached]}] -endpoint_path_count 2]
    foreach end $ends {
        if {[$end is_path_delay] || !([$end is_check] || [$end is_gated_clock])} continue
        if {[get_name [get_property $end endpoint_clock]] ne $clock} continue
        if {[get_name [get_property $end startpoint_clock]] ne $clock} continue
        set pin [get_full_name [get_property $end endpoint]]
        set clock_path [$end target_clk_path]
        set clock_start [$clock_path start_path]
        if {[get_full_name [$clock_start pin]] ne $clock} {
            fault "the capture clock of $pin starts at [get_full_name [$clock_start pin]], not at the $clock port"
            continue
        }
        set arrival [expr {[ps [$end data_arrival_time]] - [ps [[[$end path] start_path] arrival]]}]
        set insertion [expr {[ps [$clock_path arrival]] - [ps [$clock_start arrival]]}]
        set margin [ps [$end margin]]
        set crpr [ps [$end check_crpr]]
        set clock_arrival [ps [$end target_clk_arrival]]
        set required [ps [$end data_required_time]]
        if {$delay eq "max"} {
            set uncertainty [expr {$clock_arrival - $margin + $crpr - $required}]
            set figure [expr {$arrival + $margin + $uncertainty - $crpr - $insertion}]
        } else {
            set uncertainty [expr {$required - $clock_arrival - $margin + $crpr}]
            set figure [expr {$insertion + $margin + $uncertainty - $crpr - $arrival}]
        }
        foreach value [list $arrival $insertion $margin $uncertainty $figure] {
            if {![string is double -strict $value] || abs($value) > 1e6} {
                stop "no figure for $pin: arrival $arrival, insertion $insertion, margin $margin, uncertainty $uncertainty"
            }
        }
        dict lappend found $pin [list $figure $arrival $margin $uncertainty $insertion $clock]
    }
    return $found
}

# The constraints time scan_en into the ring node's flops under the core-to-ring bound, which
# leaves out the clock trees. So for those it is set against ring_clk instead, which the tester
# drives from the same source as core_clk.
set setup [checks max core_clk]
set hold [checks min core_clk]
unset_input_delay -clock core_clk [get_ports scan_en]
set_input_delay 0 -clock ring_clk [get_ports scan_en]
set setup [dict merge $setup [checks max ring_clk]]
set hold [dict merge $hold [checks min ring_clk]]

# Every pin checked in both views
foreach {view checked} [list setup $setup hold $hold] {
    set missing {}
    foreach pin [dict keys $reached] {
        if {![dict exists $checked $pin]} {
            lappend missing $pin
        }
    }
    if {[llength $missing]} {
        fault "[llength $missing] of [dict size $reached] pins reached from scan_en have no $view check from it, such as [lindex $missing 0]"
    }
}
if {![dict size $setup] || ![dict size $hold]} {
    stop "no check from scan_en at $corner"
}

# Endpoints
set counts {}
dict for {pin kind} $reached {
    set clock untimed
    if {[dict exists $setup $pin]} {
        set clock [lindex [dict get $setup $pin] 0 end]
    }
    dict incr counts "$kind $clock"
}
say ""
say "endpoints       pins"
foreach key [lsort [dict keys $counts]] {
    say [format "  %-22s %6d" $key [dict get $counts $key]]
}
set mode_kinds {}
foreach pin [get_fanout -from [get_ports scan_mode] -endpoints_only -flat -trace_arcs all] {
    dict incr mode_kinds [kind $pin]
}
say "  scan_mode reaches [join [lmap {kind count} $mode_kinds {format "%d %s" $count $kind}] {, }]"

# Worst entry of a view: the greatest figure, or the latest or earliest arrival
proc worst {checked clocks index order} {
    set best {}
    dict for {pin entries} $checked {
        foreach entry $entries {
            if {[lindex $entry end] ni $clocks} continue
            set value [lindex $entry $index]
            if {![llength $best] || ($order eq "max" ? $value > [lindex $best 0 $index] : $value < [lindex $best 0 $index])} {
                set best [list $entry $pin]
            }
        }
    }
    return $best
}

proc figure_line {label best} {
    if {![llength $best]} {
        return [format "  %-30s none" $label]
    }
    lassign $best entry pin
    lassign $entry figure arrival margin uncertainty insertion clock
    return [format "  %-30s %7.1f ps  %s (arrival %.1f, check %.1f, uncertainty %.1f, insertion %.1f at %s)" \
                $label $figure $pin $arrival $margin $uncertainty $insertion $clock]
}

proc arrival_line {label best} {
    if {![llength $best]} {
        return [format "  %-30s none" $label]
    }
    lassign $best entry pin
    return [format "  %-30s %7.1f ps  %s" $label [lindex $entry 1] $pin]
}

say ""
say "from the pins, in ps, with the derates of the constraints"
foreach clocks {core_clk ring_clk {core_clk ring_clk}} {
    set name [expr {[llength $clocks] > 1 ? "all" : $clocks}]
    say "$name"
    say [arrival_line "latest arrival" [worst $setup $clocks 1 max]]
    say [arrival_line "earliest arrival" [worst $hold $clocks 1 min]]
    say [figure_line "settle before the edge" [worst $setup $clocks 0 max]]
    say [figure_line "hold after the edge" [worst $hold $clocks 0 max]]
}

set settle [lindex [worst $setup {core_clk ring_clk} 0 max] 0 0]
set hold_after [lindex [worst $hold {core_clk ring_clk} 0 max] 0 0]
say ""
say [format "figures: %s settle %.1f hold %.1f shift %d endpoints %d" $corner $settle $hold_after $shift_period [dict size $reached]]
close $report

if {$faults} {
    error "scan_enable: $faults faults at $corner"
}
