# Pins by side

source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]

proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    if {![llength $found]} {
        error "pins: no port matches $patterns"
    }
    return $found
}

# The west pins use the middle band, where the ring node and reset synchronizers sit, and
# stay off the tiers' macros, which reach the core edge.
set tiers [lsort -real -index 0 [lmap inst [macro_instances] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    list [microns [[$inst getBBox] yMin]] [microns [[$inst getBBox] yMax]]
}]]
set middle_bottom [expr {[lindex $tiers 0 1] + $macro_halo}]
set middle_top [expr {[lindex $tiers end 0] - $macro_halo}]
set middle [expr {($middle_bottom + $middle_top) / 2}]

# A grade takes every pin of the 900 MHz slice as it stands there: layer, shape and place.
# place_pins would put them elsewhere for another netlist.
if {[info exists ::env(PINS_FROM)]} {
    set channel [open $::env(PINS_FROM)]
    set text [read $channel]
    close $channel
    set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
    set tech [[ord::get_db] getTech]
    set copied 0
    foreach record [lrange [split $section ";"] 1 end-1] {
        if {![regexp {^\s*-\s+(\S+)\s.*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N\s*$} \
                 $record -> name layer x1 y1 x2 y2 x y]} {
            error "pins: cannot read the pin record [string trim $record] of $::env(PINS_FROM)"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: $name of $::env(PINS_FROM) is no port of this netlist"
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $pin setPlacementStatus PLACED
        incr copied
    }
    if {$copied != [llength [$block getBTerms]]} {
        error "pins: $copied pins in $::env(PINS_FROM) for [llength [$block getBTerms]] ports"
    }
    puts "pins: $copied pins as in $::env(PINS_FROM)"
} else {
    # North: engine ports, clear of the keep-out's span
    set north_end [expr {$core_right - $keepout_size - $keepout_pin_clearance}]
    set_io_pin_constraint -pin_names [ports_matching {eng_*}] -region top:$core_left-$north_end

    # South: AXI read master and host invalidation
    set_io_pin_constraint -pin_names [ports_matching {axi_* hinv_*}] -region bottom:$core_left-$core_right

    # West: core clock at mid-height, then ring, scan, ring clock and resets
    set_io_pin_constraint -pin_names core_clk -region left:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
    set_io_pin_constraint -pin_names [ports_matching {ring_* scan_* core_rst_n}] -region left:$middle_bottom-$middle_top

    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

save_stage 2_3_pins
