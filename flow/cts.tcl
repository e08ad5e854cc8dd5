# Clock trees balanced by measured arrival, then setup and hold repair against them

source [file join [file dirname [info script]] common.tcl]

load_stage 3_4_place_detail {SS FF}

set block [ord::get_db_block]

# The platform's clock wire values (51 ohm/um) are far above those of the clock layers, so
# the tree is estimated on M5, where its long wires will be.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Clock gates at their registers
# Placement leaves a gate near its enable logic, up to 35 um from the registers it clocks,
# and the tree builder then starts the gate's subtree there. So each gate is moved to the
# centre of its registers and legalized before the tree is built.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} continue
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
    incr gates
}
detailed_placement
puts "cts: $gates clock gates placed at the centre of their registers"
estimate_parasitics -placement

# Macro clock pins off the tree
# The tree builder would put the 19 SRAMs on a tree of their own, balanced apart from the
# registers. Their clock pins are taken off here and hung on the register tree below.
set macro_clock_pins {}
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        lappend macro_clock_pins $iterm [$net getName]
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] macro clock pins taken off the clock nets"

# Trunk rule
# Double spacing takes most of the coupling off the trunk's long wires. The rule keeps the
# default width, because the kit's width tables have no double widths on M4 to M7 and the
# router would draw such wires at the least width anyway. The leaf nets keep the default
# rule, since they are short and many.
create_ndr -name clock_trunk -spacing {M4:M7 *2}

# Bounds on skew and sink slew come from the layout tool's hooks, where it has them.
set cts_tool_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none {*}$cts_tool_options

# Buffer levels of a clock tree, from its port: {net level ...}
proc tree_levels {port} {
    set levels {}
    set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set level 0
    while {[llength $front]} {
        set next {}
        foreach net $front {
            dict set levels $net $level
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
        incr level
    }
    return $levels
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Trunk nets: every net of the tree that drives other tree buffers only
set trunk 0
foreach port {core_clk ring_clk} {
    set levels [tree_levels $port]
    dict for {net level} $levels {
        if {$level == 0 || [drives_registers $net]} continue
        $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
        incr trunk
    }
}
puts "cts: $trunk trunk nets on the double spacing rule"

# Macro clock buffers
# Each SRAM clock pin gets a buffer of its own beside it, driven from the net that feeds the
# nearest leaf buffer. It sits at the leaves' depth, so the SRAM is clocked with the
# registers around it and adds no load to their leaf nets. The buffer is the leaf's own
# cell, so that it has the leaf's delay. A register file's read and write clocks get one
# each, since one buffer driving both came out 14 ps slower than the rest.
set leaves {}
dict for {net level} [tree_levels core_clk] {
    if {![drives_registers $net]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend leaves [$iterm getInst]
        }
    }
}
set macro_pins {}
foreach {iterm original} $macro_clock_pins {
    if {$original ne "core_clk"} {
        error "cts: [[$iterm getInst] getName] is clocked by $original, not core_clk"
    }
    lappend macro_pins $iterm
}
set index 0
foreach pin $macro_pins {
    set macro [$pin getInst]
    lassign [$pin getAvgXY] found x y
    set best Inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set master [$nearest getMaster]
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
    set box [$macro getBBox]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - [dbu $macro_halo] - [$master getWidth]}]
    } else {
        set x [expr {[$box xMax] + [dbu $macro_halo]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "cts: %s/%s clocked by %s (%s) beside %s" [$macro getName] [[$pin getMTerm] getName] \
              [$buffer getName] [$master getName] [$nearest getName]]
    incr index
}
global_connect

# The port budgets stay ideal until the balance is done. With budgets at the tree's mean
# arrival every change in the tree brings all arrivals up to date, and the balance took
# 20 times as long. Where the layout tool's hooks give an estimate that foretells
# extraction, the balance reads the wires from it, because with the M5 values a leaf came
# up to 16 ps off its routed arrival and with the forecast within 7.
set_propagated_clock [all_clocks]
if {[info exists clock_balance_wires]} {
    eval $clock_balance_wires
} else {
    set_wire_rc -clock -layer $clock_wire_layer
}
estimate_parasitics -placement

# Branch balance
# The tree builder balances gated against free branches coarsely, and which branches come
# out late moves with the placement. On one placement the registers behind the walker's
# promised-entry gates came 45 ps after the slot-service leaves. So the tree is evened out
# branch by branch, by measured arrival. A branch is a clock gate with its whole subtree,
# or a leaf buffer or SRAM clock buffer with its own sinks. A branch outside the window
# first gets the size of its buffer (for a gate, the buffer behind it) that brings its
# mean nearest the window's middle within the sink slew bound. One still early gets a
# delay buffer in front, sized the same way, and one still late is driven from an earlier
# net of its own clock domain nearby. Moves are the last resort, because a branch moved
# onto a net slows the net's other loads: a first version that moved every branch took
# the spread from 30 to 84 ps.

# Nets, branches and sinks of core_clk, by clock domain (free, or the gate's name)
proc clock_network {} {
    global domain net_sinks domain_sinks heads points
    array unset domain
    array unset net_sinks
    array unset domain_sinks
    array unset points
    set heads {}
    set front [list [[[ord::get_db_block] findBTerm core_clk] getNet] free]
    while {[llength $front]} {
        set next {}
        foreach {net owner} $front {
            if {[info exists domain($net)]} continue
            set domain($net) $owner
            set net_sinks($net) {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    add_point $iterm $net $owner
                } elseif {[string match BUF* $master] && $pin eq "A"} {
                    lappend heads $inst $owner
                    add_point $iterm $net $owner
                    lappend next [[$inst findITerm Y] getNet] $owner
                } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                    lappend heads $inst $owner
                    add_point $iterm $net $owner
                    lappend next [[$inst findITerm GCLK] getNet] [$inst getName]
                } elseif {$pin in {CLK clk rclk wclk}} {
                    lappend net_sinks($net) $iterm
                    lappend domain_sinks($owner) $iterm
                }
            }
        }
        set front $next
    }
}

# Tree pins on a grid of 10 um squares, where a late branch may be connected
proc add_point {iterm net owner} {
    global points
    lassign [$iterm getAvgXY] found x y
    set step [dbu 10]
    lappend points($owner,[expr {$x / $step}],[expr {$y / $step}]) [list $x $y $iterm $net]
}

proc arrival {iterm} {
    return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# Mean arrival and largest slew over a branch's sinks
proc branch_timing {sinks} {
    set sum 0.0
    set slew 0.0
    foreach iterm $sinks {
        set pin [sta::db_to_sta_pin $iterm]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return [list [expr {$sum / [llength $sinks]}] $slew]
}

# Arrivals of all sinks, earliest first
proc sink_arrivals {} {
    global domain_sinks
    set values {}
    foreach owner [array names domain_sinks] {
        foreach iterm $domain_sinks($owner) {
            lappend values [arrival $iterm]
        }
    }
    return [lsort -real $values]
}

# The size of a buffer that brings its sinks' mean nearest the aim within the slew bound
proc fit_size {inst sinks aim} {
    global clock_balance_buffers clock_max_sink_slew
    set db [ord::get_db]
    set best_master [$inst getMaster]
    lassign [branch_timing $sinks] mean slew
    set best_error [expr {abs($mean - $aim)}]
    foreach name $clock_balance_buffers {
        $inst swapMaster [$db findMaster $name]
        lassign [branch_timing $sinks] mean slew
        if {$slew <= 0.8 * $clock_max_sink_slew && abs($mean - $aim) < $best_error} {
            set best_error [expr {abs($mean - $aim)}]
            set best_master [$inst getMaster]
        }
    }
    $inst swapMaster $best_master
}

# Delay buffers in front of a branch, nearest first
proc delay_buffers {inst} {
    set found {}
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    while {1} {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match clock_delay* [$driver getName]] || [llength [$net getITerms]] != 2} {
            return $found
        }
        lappend found $driver
        set iterm [$driver findITerm A]
    }
}

# The input that moves a branch: its own, or that of the delay buffers in front of it
proc branch_input {inst} {
    set cells [concat [list $inst] [delay_buffers $inst]]
    set first [lindex $cells end]
    return [$first findITerm [expr {[string match ICG* [[$first getMaster] getName]] ? "CLK" : "A"}]]
}

# Nets below a buffer within its own domain, which it cannot be driven from
proc cone {inst} {
    set nets {}
    set front [list [[$inst findITerm Y] getNet]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        dict set nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "A"} {
                lappend front [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $nets
}

# An earlier net of the branch's domain within reach, one new load a net and round
proc earlier_net {inst owner input offset used} {
    global points clock_balance_radius
    set wanted [expr {[arrival $input] - $offset}]
    set excluded {}
    if {![string match ICG* [[$inst getMaster] getName]]} {
        set excluded [cone $inst]
    }
    set step [dbu 10]
    set reach [expr {int(ceil($clock_balance_radius / 10.0))}]
    lassign [$input getAvgXY] found x y
    set best_error $offset
    set best_net ""
    for {set i -$reach} {$i <= $reach} {incr i} {
        for {set j -$reach} {$j <= $reach} {incr j} {
            set key $owner,[expr {$x / $step + $i}],[expr {$y / $step + $j}]
            if {![info exists points($key)]} continue
            foreach point $points($key) {
                lassign $point point_x point_y iterm net
                set distance [microns [expr {abs($point_x - $x) + abs($point_y - $y)}]]
                if {$distance > $clock_balance_radius || $net eq [$input getNet]} continue
                if {[dict exists $excluded $net] || [dict exists $used $net]} continue
                set error [expr {abs([arrival $iterm] - $wanted)}]
                if {$error < $best_error} {
                    set best_error $error
                    set best_net $net
                }
            }
        }
    }
    return $best_net
}

# balance_branches(gates or leaves, top of the window): resized, delayed and moved branches.
# Delay buffers go in all at once, because the timer brings every arrival up to date after
# each one.
proc balance_branches {kind top} {
    global heads net_sinks domain_sinks clock_balance_window clock_balance_tolerance clock_delay_buffer
    set bottom [expr {$top - $clock_balance_window}]
    set aim [expr {$top - $clock_balance_window / 2.0}]
    set late_bound [expr {$top + $clock_balance_tolerance}]

    # Sizes
    set branches {}
    set resized 0
    foreach {inst owner} $heads {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {$kind ne "gates"} continue
            set sinks $domain_sinks([$inst getName])
            set loads {}
            foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads [$iterm getInst]
                }
            }
            set buffer ""
            if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
                set buffer [lindex $loads 0]
            }
        } else {
            if {$kind ne "leaves"} continue
            set sinks $net_sinks([[$inst findITerm Y] getNet])
            set buffer $inst
        }
        if {![llength $sinks]} continue
        set mean [lindex [branch_timing $sinks] 0]
        if {$mean >= $bottom && $mean <= $late_bound} continue
        foreach cell [concat [delay_buffers $inst] $buffer] {
            fit_size $cell $sinks $aim
        }
        incr resized
        lappend branches $inst $owner $sinks
    }

    # Delay buffers in front of branches still early, all of a gate's sinks included
    set delays {}
    foreach {inst owner sinks} $branches {
        set values [lmap iterm $sinks {arrival $iterm}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$mean < $bottom && [tcl::mathfunc::max {*}$values] < $aim} {
            lappend delays [branch_input $inst] $sinks
        }
    }
    foreach {input sinks} $delays {
        lassign [$input getAvgXY] found x y
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins [sta::db_to_sta_pin $input] \
            -location [list [microns $x] [microns $y]] -buffer_name clock_delay -net_name clock_delay
        [$input getNet] setSigType CLOCK
    }
    foreach {input sinks} $delays {
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                fit_size [$iterm getInst] $sinks $aim
            }
        }
    }

    # Earlier nets for branches still late
    set moves {}
    set used {}
    foreach {inst owner sinks} $branches {
        set mean [lindex [branch_timing $sinks] 0]
        if {$mean <= $late_bound} continue
        set input [branch_input $inst]
        set net [earlier_net $inst $owner $input [expr {$mean - $aim}] $used]
        if {$net ne ""} {
            lappend moves $input $net
            dict set used $net 1
        }
    }
    foreach {input net} $moves {
        $input connect $net
    }
    return [list $resized [expr {[llength $delays] / 2}] [expr {[llength $moves] / 2}]]
}

# The window's top stays where the first measure put it, at the 99th percentile of the
# sinks, so that the few latest branches are brought in rather than followed.
clock_network
set arrivals [sink_arrivals]
set top [lindex $arrivals [expr {int(0.99 * ([llength $arrivals] - 1))}]]
puts [format "cts: core_clk sinks from %.1f to %.1f ps before the balance, window %.1f to %.1f ps" \
          [lindex $arrivals 0] [lindex $arrivals end] [expr {$top - $clock_balance_window}] $top]
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    foreach kind {gates leaves} {
        clock_network
        lassign [balance_branches $kind $top] resized delayed moved
        detailed_placement
        estimate_parasitics -placement
        clock_network
        set arrivals [sink_arrivals]
        puts [format "cts: balance round %d, %s: %d resized, %d delayed, %d moved, sinks from %.1f to %.1f ps" \
                  $round $kind $resized $delayed $moved [lindex $arrivals 0] [lindex $arrivals end]]
    }
}

# Delay buffers are kept from repair.
set delays 0
foreach inst [$block getInsts] {
    if {[string match clock_delay* [$inst getName]]} {
        set_dont_touch [$inst getName]
        incr delays
    }
}
puts "cts: $delays delay buffers in the tree"

# Ring clock balance
# In shift the tester drives both clock ports from one source, so every path between the
# two domains is timed on common edges. The ring tree has 59 sinks and is some
# 250 ps shallower than the core tree, which left 125 of those paths short of hold by up
# to 157 ps. A chain of clock buffers at the ring tree's root brings its mean insertion to
# the core tree's, so the domains meet as if they were one.
proc mean_register_arrival {clock} {
    global macro_masters
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}
set ring_port [$block findBTerm ring_clk]
set ring_root [lindex [lmap iterm [[$ring_port getNet] getITerms] {$iterm getInst}] 0]
lassign [$ring_root getLocation] root_x root_y
set core_mean [mean_register_arrival core_clk]
set ring_mean [mean_register_arrival ring_clk]
set balance_buffer [lindex $clock_buffers 0]
set added 0
set step 0.0
while {$core_mean - $ring_mean > $step / 2} {
    set before $ring_mean
    insert_buffer -buffer_cell $balance_buffer -net [get_nets [[$ring_port getNet] getName]] \
        -location [list [microns $root_x] [microns $root_y]] \
        -buffer_name ring_clk_balance_$added -net_name ring_clk_balance_$added
    estimate_parasitics -placement
    set ring_mean [mean_register_arrival ring_clk]
    set step [expr {$ring_mean - $before}]
    incr added
    if {$step <= 0 || $added > 40} {
        error "cts: ring_clk still [format %.1f [expr {$core_mean - $ring_mean}]] ps early after $added buffers"
    }
}
puts [format "cts: %d buffers at the ring_clk root, mean insertion %.1f ps against core_clk's %.1f ps" \
          $added $ring_mean $core_mean]

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
if {[info exists clock_balance_wires]} {
    eval $estimate_wires
}
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A buffer on every data port, so that no port meets logic directly
buffer_ports -inputs -outputs

puts "cts: clock trees before repair"
report_clock_latency -digits 1
foreach corner {ss ff} {
    report_clock_skew -setup -corner $corner -digits 1
    report_clock_skew -hold -corner $corner -digits 1
}

# Repair
# Hold is repaired at both corners at once, SRAM inputs included. The macros' one typical
# view serves at both corners, with twice the cells' derate.
hold_spare_flops 1
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
if {[info exists slvt_cells]} {
    swap_slvt cts $setup_margin
}
hold_spare_flops 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

if {[info exists clock_balance_wires]} {
    eval $clock_balance_wires
    estimate_parasitics -placement
}
clock_network
set arrivals [sink_arrivals]
puts [format "cts: core_clk sinks from %.1f to %.1f ps after repair" [lindex $arrivals 0] [lindex $arrivals end]]
if {[info exists clock_balance_wires]} {
    eval $estimate_wires
    set_wire_rc -clock -layer $clock_wire_layer
}
estimate_parasitics -placement
puts "cts: after repair"
report_clock_latency -digits 1
foreach corner {ss ff} {
    report_clock_skew -setup -corner $corner -digits 1
    report_clock_skew -hold -corner $corner -digits 1
}
report_checks -path_delay max -corner ss -group_path_count 5 -format end
report_checks -path_delay min -corner ff -group_path_count 5 -format end
report_checks -path_delay max -corner ss -digits 1
report_checks -path_delay min -corner ff -digits 1
foreach corner {ss ff} {
    puts "cts: worst setup slack at $corner"
    report_checks -path_delay max -corner $corner -format slack_only
    puts "cts: worst hold slack at $corner"
    report_checks -path_delay min -corner $corner -format slack_only
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

save_stage 4_1_cts
write_verilog $flow_dir/4_1_cts.v
