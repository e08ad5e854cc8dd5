# Checks on the placed design: constraints, macros and supplies

source [file join [file dirname [info script]] common.tcl]

load_stage $::env(CHECK_STAGE)

set block [ord::get_db_block]
set faults 0
proc fault {text} {
    global faults
    puts "check: $text"
    incr faults
}

# Every port, clock pin and endpoint constrained
set report $flow_dir/logs/check_setup.txt
check_setup -verbose > $report
set channel [open $report]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
    puts $text
    fault "the constraints leave ports, clock pins, endpoints or loops open"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, R0 or MY, no overlap
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [macro_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni $allowed_orientations} {
        fault "$name is in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fault "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fault "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies: every supply pin on its net, and each net a connected grid
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open} {
    fault "$open supply pins unconnected"
}
# Before detailed placement the cells are off their rails, so only the grid's own shapes
# are checked then.
set grid_only [expr {![string match *place_detail $::env(CHECK_STAGE)] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_only} message]} {
        fault "grid of $net: $message"
    }
}

if {$faults} {
    error "check: $faults faults in $::env(CHECK_STAGE)"
}
puts "check: $::env(CHECK_STAGE) passed"
