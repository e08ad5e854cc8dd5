# Scan chains stitched by location
#
# The scan flops are put in one order, a clock gate's flops at a time and each in a
# serpentine over strips of the core, and the order is cut into equal chains. The ring node's flops
# are ordered apart and go as one block into the chain nearest to them, behind a lockup
# latch at each change of clock. Every chain begins and ends on core_clk flops.

source [file join [file dirname [info script]] common.tcl]

# With spare cells (flow/spares.tcl) the stitching starts from their stage.
load_stage [expr {[info exists ::env(STITCH_FROM)] ? $::env(STITCH_FROM) : "3_1_place_global"}]

set db [ord::get_db]
set block [ord::get_db_block]
set strip_height [dbu 10.8]

# Clock of a flop, through clock gates back to a clock port
proc clock_root {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set input [$driver findITerm CLK]
            if {$input eq "NULL"} {
                set input [$driver findITerm A]
            }
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set root [clock_root [$input getNet]]
            }
        }
    }
    set clock_of_net($net) $root
    return $root
}

proc clock_of {inst} {
    return [clock_root [[$inst findITerm CLK] getNet]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: strips from south to north, west to east in even strips
proc serpentine {flops} {
    global strip_height
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set strip [expr {$y / $strip_height}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A synchronizer's first stage takes its D straight from a flop of the other clock.
proc takes_other_clock {inst} {
    set clock [clock_of $inst]
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
            return [expr {[clock_of $driver] ne $clock}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# A synchronizer's first stage must not end a chain or come right before a lockup latch,
# where its output would reach more than its second stage with scan off. The last flop
# that is no first stage moves to the end instead.
proc end_off_first_stage {members} {
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index > 0 && [takes_other_clock [lindex $members $index]]} {incr index -1} {}
    if {$index != $last} {
        set moved [lindex $members $index]
        set members [linsert [lreplace $members $index $index] end $moved]
    }
    return $members
}

# Scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_of $inst] {
        core_clk { lappend core_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default { error "scan_stitch: [$inst getName] has no clock port behind it" }
    }
}
# Core flops by clock gate
# Neighbours in a chain that sit behind one clock gate share its subtree and are clocked
# within a few ps of each other. Neighbours behind different gates were up to 30 ps apart,
# and their shift paths took most of the hold buffers (6,700 of 7,300 SI endpoints so
# fixed). So the chains run through one gate's flops at a time, the gates in the order of
# their centres and each gate's flops by location.
set gated {}
foreach inst $core_flops {
    dict lappend gated [[[$inst findITerm CLK] getNet] getName] $inst
}
set keyed {}
dict for {clock_net members} $gated {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set strip [expr {int($y / $strip_height)}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $clock_net]
}
set core_order {}
foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend core_order {*}[serpentine [dict get $gated [lindex $item 2]]]
}
puts "scan_stitch: core_clk flops behind [dict size $gated] clock nets"
set ring_order [end_off_first_stage [serpentine $ring_flops]]
set total [expr {[llength $core_order] + [llength $ring_order]}]
puts "scan_stitch: [llength $core_order] core_clk and [llength $ring_order] ring_clk scan flops"

# Chain lengths, equal within one flop
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}

# Chain for the ring flops: the one whose core flops lie nearest to them
set ring_x 0
set ring_y 0
foreach inst $ring_order {
    lassign [centre $inst] x y
    set ring_x [expr {$ring_x + $x / [llength $ring_order]}]
    set ring_y [expr {$ring_y + $y / [llength $ring_order]}]
}
set ring_chain 0
set best Inf
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [lindex $lengths $chain]
    set mid [lindex $core_order [expr {min($start + $length / 2, [llength $core_order] - 1)}]]
    lassign [centre $mid] x y
    set distance [expr {hypot($x - $ring_x, $y - $ring_y)}]
    if {$distance < $best} {
        set best $distance
        set ring_chain $chain
    }
    incr start $length
}
if {[llength $ring_order] > [lindex $lengths $ring_chain] - 2} {
    error "scan_stitch: [llength $ring_order] ring_clk flops do not fit into one chain"
}

# Chains: core flops in order, the ring block in the middle of its chain
set chains {}
set next 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [lindex $lengths $chain]
    if {$chain == $ring_chain} {
        set core_count [expr {$length - [llength $ring_order]}]
        set before [end_off_first_stage [lrange $core_order $next [expr {$next + $core_count / 2 - 1}]]]
        set after [lrange $core_order [expr {$next + $core_count / 2}] [expr {$next + $core_count - 1}]]
        set members [concat $before $ring_order $after]
    } else {
        set core_count $length
        set members [lrange $core_order $next [expr {$next + $core_count - 1}]]
    }
    incr next $core_count

    lappend chains [end_off_first_stage $members]
}

# Wiring
proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    foreach inst $members {
        # A lockup latch, open while the clock of the flop before it is low, holds that
        # flop's bit for half a cycle so that a chain can pass to the other clock.
        if {$previous ne "" && [clock_of $previous] ne [clock_of $inst]} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_[incr latches]"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [new_net "scan_lockup_${chain}_${latches}_q"]
            [$latch findITerm Q] connect $net
            lassign [centre $previous] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
        }
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [new_net "scan_chain_${chain}_[$inst getName]"]
            [$inst findITerm QN] connect $net
        }
        set previous $inst
    }

    # The RTL ties scan_out low; the port now takes the last flop instead.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
    puts "scan_stitch: chain $chain, [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
puts "scan_stitch: $latches lockup latches"

global_connect

save_stage 3_2_scan_stitch
