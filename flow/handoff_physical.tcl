# Abstract and netlists of a routed database for the chip level

source [file join [file dirname [info script]] common.tcl]

set stage $::env(HANDOFF_STAGE)
set out $::env(HANDOFF_DIR)

read_db $flow_dir/$stage.odb
set block [ord::get_db_block]

# Abstract
# The block routes its signals on every layer up to the top signal layer, so the abstract
# obstructs each of them over the whole die and opens it only at the signal pins. Above
# that it carries the supply pins and the other shapes of the database, which are the
# power straps. Implant and well layers are left out, and so are the cut layers, since a
# via can't land on a closed signal layer anyway.
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set signal_layers {}
set upper_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[llength $upper_layers] || [lindex $signal_layers end] eq $top_signal_layer} {
        lappend upper_layers [$layer getName]
    } else {
        lappend signal_layers [$layer getName]
    }
}

proc lef_rect {box} {
    return [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {microns $value}]]
}

proc box_of {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc set_rectangles {shapes} {
    return [lmap rectangle [odb::getRectangles $shapes] {box_of $rectangle}]
}

# Pins
set pin_lines {}
set openings [dict create]
set clearances [dict create]
set supply_shapes [dict create]
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    set use [$bterm getSigType]
    lappend pin_lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;"
    foreach bpin [$bterm getBPins] {
        lappend pin_lines "    PORT"
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set layer_name [$layer getName]
            lappend pin_lines "      LAYER $layer_name ;" [lef_rect [box_of $box]]
            if {$use in {POWER GROUND}} {
                dict lappend supply_shapes $layer_name [box_of $box]
                continue
            }
            if {$layer_name ni $signal_layers} {
                error "handoff: pin $name has a shape on $layer_name, above the signal layers"
            }

            # Opening
            # To the router the obstruction is wide metal (the technology LEF sets
            # USEMINSPACING OBS OFF), so the pin is cleared by the layer's spacing to its
            # widest shapes at the pin's length: 72 nm on M4 and M5, where two minimum
            # wires need 24 nm. The opening then runs on to the nearest die edge.
            set length [expr {max([$box getDX], [$box getDY])}]
            set clearance [$layer getSpacing [$die dx] $length]
            dict set clearances $layer_name [microns $clearance]
            lassign [box_of $box] pin_left pin_bottom pin_right pin_top
            set gaps [list [expr {$pin_left - [$die xMin]}] [expr {$pin_bottom - [$die yMin]}] \
                          [expr {[$die xMax] - $pin_right}] [expr {[$die yMax] - $pin_top}]]
            set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
            set opening [list [expr {$pin_left - $clearance}] [expr {$pin_bottom - $clearance}] \
                             [expr {$pin_right + $clearance}] [expr {$pin_top + $clearance}]]
            lset opening $edge [lindex $die_box $edge]
            set opening [list [expr {max([lindex $opening 0], [$die xMin])}] [expr {max([lindex $opening 1], [$die yMin])}] \
                             [expr {min([lindex $opening 2], [$die xMax])}] [expr {min([lindex $opening 3], [$die yMax])}]]
            dict lappend openings $layer_name [list $edge $opening]
        }
        lappend pin_lines "    END"
    }
    lappend pin_lines "  END $name"
}

# Signal layers
# Each layer is one rectangle inside the deepest opening of every edge, and a strip along
# each edge with openings, cut around them.
set obstructions [dict create]
foreach layer_name $signal_layers {
    set depth {0 0 0 0}
    set layer_openings [expr {[dict exists $openings $layer_name] ? [dict get $openings $layer_name] : {}}]
    foreach item $layer_openings {
        lassign $item edge opening
        set reach [expr {abs([lindex $opening [expr {($edge + 2) % 4}]] - [lindex $die_box $edge])}]
        lset depth $edge [expr {max([lindex $depth $edge], $reach)}]
    }
    lassign $die_box die_left die_bottom die_right die_top
    lassign $depth west south east north
    set rectangles [list [list [expr {$die_left + $west}] [expr {$die_bottom + $south}] \
                              [expr {$die_right - $east}] [expr {$die_top - $north}]]]
    set strips [list [list $die_left $die_bottom [expr {$die_left + $west}] $die_top] \
                    [list $die_left $die_bottom $die_right [expr {$die_bottom + $south}]] \
                    [list [expr {$die_right - $east}] $die_bottom $die_right $die_top] \
                    [list $die_left [expr {$die_top - $north}] $die_right $die_top]]
    foreach strip $strips reach $depth {
        if {$reach == 0} continue
        set shapes [odb::newSetFromRect {*}$strip]
        foreach item $layer_openings {
            set shapes [odb::subtractSet $shapes [odb::newSetFromRect {*}[lindex $item 1]]]
        }
        lappend rectangles {*}[set_rectangles $shapes]
    }
    dict set obstructions $layer_name $rectangles
    if {[llength $layer_openings]} {
        puts "handoff: $layer_name open at [llength $layer_openings] signal pin shapes, [dict get $clearances $layer_name] um clear"
    }
}

# Upper layers
# The database's own shapes above the signal layers, merged where they touch, less the
# supply pins. Nothing of the block lies on M9 but the supply straps, which are the pins,
# so M9 gets no obstruction and the chip may route between the straps.
set upper_shapes [dict create]
proc add_upper_shape {layer box} {
    global upper_layers upper_shapes
    if {$layer ne "NULL" && [$layer getName] in $upper_layers} {
        dict lappend upper_shapes [$layer getName] $box
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach via_box [$sbox getViaBoxes] {
                    add_upper_shape [$via_box getTechLayer] [box_of $via_box]
                }
            } else {
                add_upper_shape [$sbox getTechLayer] [box_of $sbox]
            }
        }
    }
}
# Signal wiring normally stays on the signal layers, so only a via reaching above them is
# taken apart into its boxes.
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {![$shape isVia]} {
            add_upper_shape [$shape getTechLayer] [box_of $shape]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        if {[[$via getTopLayer] getName] ni $upper_layers} continue
        lassign [$shape getViaXY] x y
        foreach via_box [$via getBoxes] {
            lassign [box_of $via_box] via_left via_bottom via_right via_top
            add_upper_shape [$via_box getTechLayer] \
                [list [expr {$via_left + $x}] [expr {$via_bottom + $y}] [expr {$via_right + $x}] [expr {$via_top + $y}]]
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    add_upper_shape [$box getTechLayer] [box_of $box]
}
foreach layer_name $upper_layers {
    if {![dict exists $upper_shapes $layer_name]} continue
    set shapes [odb::newSetFromRect 0 0 0 0]
    foreach box [dict get $upper_shapes $layer_name] {
        set shapes [odb::orSet $shapes [odb::newSetFromRect {*}$box]]
    }
    if {[dict exists $supply_shapes $layer_name]} {
        foreach box [dict get $supply_shapes $layer_name] {
            set shapes [odb::subtractSet $shapes [odb::newSetFromRect {*}$box]]
        }
    }
    set rectangles [set_rectangles $shapes]
    if {[llength $rectangles]} {
        dict set obstructions $layer_name $rectangles
    } else {
        puts "handoff: no shapes on $layer_name outside the supply pins"
    }
}

# LEF
set channel [open $out/$top.lef.part w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $channel "UNITS\n  DATABASE MICRONS [$block getDbUnitsPerMicron] ;\nEND UNITS\n"
puts $channel "MACRO $top\n  FOREIGN $top 0 0 ;\n  CLASS BLOCK ;"
puts $channel [format "  SIZE %.3f BY %.3f ;" [microns [$die dx]] [microns [$die dy]]]
puts $channel [join $pin_lines \n]
puts $channel "  OBS"
dict for {layer_name rectangles} $obstructions {
    puts $channel "    LAYER $layer_name ;"
    foreach box $rectangles {
        puts $channel [lef_rect $box]
    }
    puts "handoff: $layer_name obstructed in [llength $rectangles] [expr {[llength $rectangles] == 1 ? "rectangle" : "rectangles"}]"
}
puts $channel "  END\nEND $top\n\nEND LIBRARY"
close $channel
file rename -force $out/$top.lef.part $out/$top.lef

# Netlists
# Fill, tap and decap cells have no function, so the netlist for simulation and
# integration leaves them out. The LVS netlist keeps them, with the supplies.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
set physical_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_masters} {
        incr physical_count
    }
}
puts "handoff: $physical_count fill, tap and decap instances of [llength $physical_masters] masters"
write_verilog -remove_cells $physical_masters $out/$top.v
write_verilog -include_pwr_gnd $out/$top.lvs.v
