# ENGINE_BLOCK in metal only, on the grade's routed database
#
# The plan (scripts/metal_map.py) names a spare instance for each cell of the change's logic
# and the pins of each of its nets. Here the taken spares leave their ties, the nets are
# joined as the plan says, and only the nets whose pins changed are routed again. No cell is
# added, removed, moved or resized, so every base layer stays as it was.

source [file join [file dirname [info script]] common.tcl]

set base_dir $::env(METAL_BASE)
set plan_file $::env(METAL_PLAN)
set ::clock_tree_built 1

read_db $base_dir/6_final.odb
set_layout_rules
set block [ord::get_db_block]

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "metal: no instance $name"
    }
    return $inst
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: no pin $name/$pin"
    }
    return $iterm
}

proc end_iterm {end} {
    set cut [string last / $end]
    return [find_iterm [string range $end 0 [expr {$cut - 1}]] [string range $end [expr {$cut + 1}] end]]
}

# Plan
set cells {}
set net_lines {}
set channel [open $plan_file]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    switch [lindex $line 0] {
        cell {
            lassign $line kind name master spare
            set inst [find_inst $spare]
            if {[[$inst getMaster] getName] ne $master} {
                error "metal: $spare is a [[$inst getMaster] getName], not a $master"
            }
            lappend cells $inst
        }
        net {
            lappend net_lines $line
        }
    }
}
close $channel

global_route -start_incremental

# The design's nets that the change starts from, read before any pin moves
set touched [dict create]
set base_net [dict create]
set intercepted [dict create]
foreach line $net_lines {
    set kind [lindex $line 2]
    if {$kind in {tap cutin}} {
        set net [[find_iterm [lindex $line 3] [lindex $line 4]] getNet]
        if {$net eq "NULL"} {
            error "metal: [lindex $line 3]/[lindex $line 4] is on no net"
        }
        dict set base_net [lindex $line 1] $net
    } elseif {$kind eq "intercept"} {
        # The loads that move: all but scan inputs, recorded before the change adds its own
        set net [[find_iterm [lindex $line 3] [lindex $line 4]] getNet]
        set moving {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
                lappend moving $iterm
            }
        }
        dict set intercepted [lindex $line 1] $moving
        dict set touched [$net getName] $net
    } elseif {$kind eq "named"} {
        set net [$block findNet [lindex $line 3]]
        if {$net eq "NULL"} {
            error "metal: no net [lindex $line 3]"
        }
        dict set base_net [lindex $line 1] $net
    }
}

# Taken spares leave their ties: every input of a gate, and a flop's D. dont_touch, which
# kept repair off the spares and their ties, is lifted for the edit and put back after it.
set tie_loads 0
foreach inst $cells {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [[$inst getMaster] getName]] && $pin in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_tie*_net [$net getName]]} {
            error "metal: [$inst getName]/$pin is not on a tie"
        }
        $net setDoNotTouch 0
        $iterm disconnect
        dict set touched [$net getName] $net
        incr tie_loads
    }
}
puts "metal: [llength $cells] spares taken, $tie_loads inputs off their ties"

# Nets of the change
set new_nets 0
set joined_nets 0
foreach line $net_lines {
    set name [lindex $line 1]
    set kind [lindex $line 2]
    if {$kind in {tap cutin named}} {
        set net [dict get $base_net $name]
        set ends [lrange $line [expr {$kind eq "named" ? 4 : 5}] end]
        incr joined_nets
    } else {
        set net [odb::dbNet_create $block metal_[string map {[ _ ] _ / _} [string trim $name _]]]
        if {$net eq "NULL"} {
            error "metal: net for $name exists already"
        }
        set ends [lrange $line 3 end]
        if {$kind eq "intercept"} {
            foreach iterm [dict get $intercepted $name] {
                $iterm disconnect
                $iterm connect $net
            }
            set ends [lrange $line 5 end]
        }
        if {$kind eq "cutout"} {
            set pin [find_iterm [lindex $line 3] [lindex $line 4]]
            set old [$pin getNet]
            $pin disconnect
            dict set touched [$old getName] $old
            $pin connect $net
            set ends [lrange $line 5 end]
        }
        incr new_nets
    }
    foreach end $ends {
        set iterm [end_iterm $end]
        if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} {
            error "metal: $end is still on [[$iterm getNet] getName]"
        }
        if {[$iterm getNet] ne "NULL"} {
            # A spare flop's QN stays on its chain and also drives the change's net.
            set net_here [$iterm getNet]
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    $other disconnect
                    $other connect $net_here
                }
            }
            if {[$net getName] ne [$net_here getName]} {
                odb::dbNet_destroy $net
            }
            set net $net_here
        } else {
            $iterm connect $net
        }
    }
    dict set touched [$net getName] $net
}
puts "metal: $new_nets new nets, $joined_nets nets of the design joined, [dict size $touched] nets to route"
foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [dict values $touched] {
    if {[string match spare_*_tie*_net [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Only the changed nets are routed again.
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $flow_dir/logs/1_metal_congestion.rpt
detailed_route -output_drc $flow_dir/logs/1_metal_drc.rpt -verbose 1

set channel [open $flow_dir/metal_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $channel $name
}
close $channel

save_stage 6_final
write_verilog $flow_dir/6_final.v

# The netlist without fill, tap and decap cells, for the equivalence check and simulation
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $flow_dir/6_final.logic.v

# Timing on extracted wires
source [file join $flow_scripts hold_eco.tcl]
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/6_final.spef
load_mode_scenes $liberty_dir $flow_dir/6_final.spef
source $layer_rc_file
report_mode_scenes "with the change"
