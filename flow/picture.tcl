# Picture of a placed DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# The supply grid covers the die on M8 and M9, so its wires are left out of the picture.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

# Spare islands (flow/spares.tcl) marked as placement blockages 2.5 um around their cells, which the
# picture shades. The DEF is not written back.
if {[info exists ::env(PICTURE_SPARES)]} {
    set block [ord::get_db_block]
    set margin [ord::microns_to_dbu 2.5]
    set boxes [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} continue
        set box [$inst getBBox]
        if {[dict exists $boxes $island]} {
            lassign [dict get $boxes $island] x0 y0 x1 y1
            dict set boxes $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict for {island box} $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    }
    puts "picture: [dict size $boxes] spare islands marked"
    # The signal wires would hide them, so the picture shows the placement.
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# A metal-only change: its taken spares marked as blockages 2 um around each, and only its
# own nets' wires kept, so that the picture shows where the change runs.
if {[info exists ::env(PICTURE_CHANGE_PLAN)]} {
    set block [ord::get_db_block]
    set margin [ord::microns_to_dbu 2.0]
    set channel [open $::env(PICTURE_CHANGE_PLAN)]
    set marked 0
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] ne "cell"} continue
        set box [[$block findInst [lindex $line 3]] getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
        incr marked
    }
    close $channel
    set channel [open $::env(PICTURE_CHANGE_NETS)]
    set kept [dict create]
    foreach name [split [string trim [read $channel]] "\n"] {
        dict set kept $name 1
    }
    close $channel
    foreach net [$block getNets] {
        if {![dict exists $kept [$net getName]] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "picture: $marked cells of the change marked, [dict size $kept] nets kept"
}

set width 900
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PICTURE)
