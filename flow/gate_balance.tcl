# Clock arrival at registers behind clock gates against the free ones, at one corner

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CLOCK_CORNER)

# The kit's Liberty serves the frozen database as well as the ECO's, whose cells it holds too.
read_db $::env(BALANCE_DB)
read_timing_libraries $corner
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BALANCE_SPEF)

# Arrivals are compared without the 5% derates, as in the clock report.
unset_timing_derate

# Registers reached from each clock gate's output through buffers and inverters
set block [ord::get_db_block]
set gated {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set front [list [[$inst findITerm GCLK] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set sink [$iterm getInst]
                if {[regexp {^(BUF|INV|CKINV)} [[$sink getMaster] getName]]} {
                    lappend next [[$sink findITerm Y] getNet]
                } else {
                    dict set gated $iterm [$inst getName]
                }
            }
        }
        set front $next
    }
}

set groups {gated {} free {}}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
    set name [get_full_name $pin]
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "core_clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "gate_balance: no arrival at $name"
    }
    dict lappend groups [expr {[dict exists $gated [sta::sta_to_db_pin $pin]] ? "gated" : "free"}] $arrival
}

puts "gate_balance: $::env(BALANCE_DB) at $corner, $gates clock gates, core_clk registers in ps"
puts [format "gate_balance: %-6s %6s %8s %8s %8s" group sinks min mean max]
dict for {group values} $groups {
    if {![llength $values]} {
        error "gate_balance: no $group registers"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $group $mean
    puts [format "gate_balance: %-6s %6d %8.1f %8.1f %8.1f" $group [llength $values] \
              [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
puts [format "gate_balance: gated mean minus free mean %.1f ps" [expr {[dict get $means gated] - [dict get $means free]}]]
