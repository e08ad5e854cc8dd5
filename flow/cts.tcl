# Clock trees, then setup and hold repair against the built trees

source [file join [file dirname [info script]] common.tcl]

load_stage 3_4_place_detail {SS FF}

set block [ord::get_db_block]

# The platform's clock wire values (51 ohm/um) are far above those of the clock layers, so
# the tree is estimated on M5, where its long wires will be.
set_wire_rc -clock -layer $clock_wire_layer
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

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro clock balance
# The nearest leaf's net can itself be one of the latest, and a first run clocked a tracker
# way 41 ps after the registers' mean. So each macro buffer takes, of the nets that feed
# the eight leaves nearest to it, the one that brings its own arrival nearest that mean.
# A level higher would be some 40 ps earlier, which is too coarse.
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
}
set register_mean [expr {$sum / $count}]
set retargets {}
foreach buffer [$block getInsts] {
    set name [$buffer getName]
    if {![string match macro_clock_buffer_* $name]} continue
    set input_arrival [get_property [get_pins $name/A] arrival_max_rise]
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - $input_arrival}]
    set best_late [expr {$input_arrival + $delay - $register_mean}]
    set best_net [[$buffer findITerm A] getNet]
    lassign [$buffer getLocation] x y
    set nearby [lsort -integer -index 0 [lmap leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf
    }]]
    foreach entry [lrange $nearby 0 7] {
        set leaf [lindex $entry 1]
        set late [expr {[get_property [get_pins [$leaf getName]/A] arrival_max_rise] + $delay - $register_mean}]
        if {abs($late) + 3.0 < abs($best_late)} {
            set best_late $late
            set best_net [[$leaf findITerm A] getNet]
        }
    }
    if {$best_net ne [[$buffer findITerm A] getNet]} {
        lappend retargets $buffer $best_net
        puts [format "cts: %s moves to %s, %.1f ps from the registers' mean of %.1f ps" \
                  $name [$best_net getName] $best_late $register_mean]
    }
}
foreach {buffer net} $retargets {
    [$buffer findITerm A] connect $net
}
estimate_parasitics -placement

# Ring clock balance
# In shift the tester drives both clock ports from one source, so every path between the
# two domains is timed on common edges. The ring tree has a few hundred sinks and is some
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
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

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
