# Spare cells for metal-only changes
#
# Islands of spare cells go in after the first global placement, where the logic already
# sits where it will stay, so that they are stitched into the scan chains, legalized,
# powered, filled around and routed with the rest. The plan (doc/grade_1000.rst, Spare
# cells) derives the mix, the amount and the reach that these settings hold.
#
# The core is cut into tiles, and each tile that holds logic gets an island at the logic
# cell nearest the centroid of its logic, so that the islands stand where the logic is and
# never in a macro, its halo, the keep-out or a blockage. Where a logic cell is still out of
# reach of every island, it gets an island of its own. Each island then takes a share of
# the spare cells in proportion to the logic that has it as the nearest island, filled from
# the mix in its order.
#
# Every spare input hangs on a tie cell of its island, which an ECO disconnects in metal,
# and no output is loaded. Spare flops take core_clk from the port's net, so that the tree
# reaches them, and scan_en; the stitching that follows puts them into the chains. Spares
# are held FIRM through the second global placement and released to the legalizer in
# detailed placement (flow/place_detail.tcl). dont_touch keeps repair off the gates, the
# ties and the tie nets. It would stop the stitching, the tree builder and hold repair on
# the scan input, so the flops are left free, and the routed check (make check-spares)
# holds every spare to the master that this stage gave it.

source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_place_global

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set tile [dbu $spare_tile]
set planned_reach [dbu [expr {$spare_reach - $spare_reach_allowance}]]

# Logic cells and their centres
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set logic_count [llength $logic]

# An island for each tile that holds logic, at the logic cell nearest the tile's centroid
set tiles [dict create]
foreach cell $logic {
    lassign $cell x y
    set key [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
    dict lappend tiles $key $cell
}
set anchors {}
foreach key [lsort -dictionary [dict keys $tiles]] {
    set cells [dict get $tiles $key]
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
        set sum_x [expr {$sum_x + [lindex $cell 0]}]
        set sum_y [expr {$sum_y + [lindex $cell 1]}]
    }
    set centroid_x [expr {$sum_x / [llength $cells]}]
    set centroid_y [expr {$sum_y / [llength $cells]}]
    set best Inf
    foreach cell $cells {
        lassign $cell x y
        set distance [expr {abs($x - $centroid_x) + abs($y - $centroid_y)}]
        if {$distance < $best} {
            set best $distance
            set anchor $cell
        }
    }
    lappend anchors $anchor
}
set tile_islands [llength $anchors]

# Nearest island of a point, by Manhattan distance: {index distance}
proc nearest {x y} {
    global anchors
    set best Inf
    set found -1
    set index 0
    foreach anchor $anchors {
        set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
        if {$distance < $best} {
            set best $distance
            set found $index
        }
        incr index
    }
    return [list $found $best]
}

# Islands for logic out of reach: each such cell that no island added here reaches gets one
set added {}
foreach cell $logic {
    if {[lindex [nearest {*}$cell] 1] <= $planned_reach} continue
    lassign $cell x y
    set reached 0
    foreach anchor $added {
        if {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1]) <= $planned_reach} {
            set reached 1
            break
        }
    }
    if {!$reached} {
        lappend added $cell
    }
}
lappend anchors {*}$added
puts "spares: [llength $anchors] islands, $tile_islands from [dict size $tiles] tiles of $spare_tile um and\
      [expr {[llength $anchors] - $tile_islands}] for logic out of reach"

# Logic that each island serves, and the worst distance at this placement
set served [lrepeat [llength $anchors] 0]
set worst 0
foreach cell $logic {
    lassign [nearest {*}$cell] index distance
    lset served $index [expr {[lindex $served $index] + 1}]
    set worst [expr {max($worst, $distance)}]
}
puts [format "spares: every one of %d logic cells within %.1f um of an island (planned %.1f um)" \
          $logic_count [microns $worst] [microns $planned_reach]]

# Masters of the mix, and their inputs
set input_pins {}
foreach name [concat $spare_mix $spare_tie] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    dict set input_pins $name $pins
}

# Cells of each island: its share of the spare cells, at least the first of the mix
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster $spare_tie]
set total 0
set tie_nets {}
set counts [dict create]
set index 0
foreach anchor $anchors {
    lassign $anchor x y
    set size [expr {max($spare_island_minimum, round(double($spare_cells) * [lindex $served $index] / $logic_count))}]
    set island [format "spare_%03d" $index]

    # The island's cells, each input on a tie cell of the island
    set ties 0
    set tie_loads $spare_tie_fanout
    set mix_length [llength $spare_mix]
    for {set n 0} {$n < $size} {incr n} {
        set name [lindex $spare_mix [expr {$n % $mix_length}]]
        set inst [odb::dbInst_create $block [$db findMaster $name] ${island}_$n]
        foreach pin [dict get $input_pins $name] {
            if {[string match SDF* $name] && $pin eq "CLK"} {
                [$inst findITerm CLK] connect $clock_net
                continue
            }
            if {[string match SDF* $name] && $pin eq "SE"} {
                [$inst findITerm SE] connect $scan_enable_net
                continue
            }
            if {[string match SDF* $name] && $pin eq "SI"} continue
            if {$tie_loads == $spare_tie_fanout} {
                set tie [odb::dbInst_create $block $tie_master ${island}_tie$ties]
                set tie_net [odb::dbNet_create $block ${island}_tie${ties}_net]
                foreach mterm [$tie_master getMTerms] {
                    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                        [$tie findITerm [$mterm getName]] connect $tie_net
                    }
                }
                lappend tie_nets $tie_net
                $tie setLocation $x $y
                $tie setPlacementStatus FIRM
                $tie setDoNotTouch 1
                dict incr counts $spare_tie
                incr ties
                incr total
                set tie_loads 0
            }
            [$inst findITerm $pin] connect $tie_net
            incr tie_loads
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {![string match SDF* $name]} {
            $inst setDoNotTouch 1
        }
        dict incr counts $name
        incr total
    }
    incr index
}

# Ties and their nets are kept from repair, once wired.
foreach tie_net $tie_nets {
    $tie_net setDoNotTouch 1
}

puts "spares: $total spare cells in [llength $anchors] islands, for $logic_count placed cells"
foreach name [lsort [dict keys $counts]] {
    puts [format "spares: %-24s %5d" $name [dict get $counts $name]]
}

global_connect

save_stage 3_1_spares
