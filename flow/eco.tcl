# Kit-update ECO on the frozen routed database, one step a run

source [file join [file dirname [info script]] common.tcl]

set frozen_dir $::env(FROZEN_DIR)
set eco_dir $::env(ECO_DIR)
set kit_dir $::env(KIT_DIR)
set step $::env(ECO_STEP)

# Port budgets count from the trees' mean arrival, as in the routed flow.
set ::clock_tree_built 1

# Withdrawn cells: name -> reason
set withdrawn {}
set channel [open $kit_dir/withdrawn.txt]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
        dict set withdrawn {*}$line
    }
}
close $channel
if {![dict size $withdrawn]} {
    error "eco: $kit_dir/withdrawn.txt lists no cell"
}

# Liberty of the updated kit, SS and FF, in the flavours the flow reads
proc read_updated_libraries {} {
    global kit_dir platform threshold_flavours macro_masters
    define_corners ss ff
    foreach corner {SS FF} {
        set scene [list -corner [string tolower $corner]]
        foreach flavour $threshold_flavours {
            foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                           OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                           SEQ_%sVT_%s_nldm_220123.lib} {
                read_liberty {*}$scene $kit_dir/lib/asap7sc7p5t_[format $group $flavour $corner]
            }
        }
        foreach master $macro_masters {
            read_liberty {*}$scene $platform/lib/NLDM/$master.lib
        }
    }
}

# Constraints with the updated layer RC
proc read_eco_constraints {} {
    global kit_dir clock_wire_layer
    read_sdc $::env(FLOW_SDC)
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    source $kit_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer $clock_wire_layer
    set_propagated_clock [all_clocks]
}

proc load_eco_stage {path libraries} {
    read_db $path
    if {$libraries eq "kit"} {
        read_timing_libraries {SS FF}
    } else {
        read_updated_libraries
    }
    read_eco_constraints
    set_layout_rules
}

proc save_eco_stage {name} {
    global eco_dir
    write_def $eco_dir/$name.def
    write_db $eco_dir/$name.odb.part
    file rename -force $eco_dir/$name.odb.part $eco_dir/$name.odb
}

# Extraction with the updated rules. It drops the router's patches, so a session that
# extracts before it edits writes no database: the SPEF goes to the next step instead.
proc extract_updated {spef} {
    global kit_dir
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
    read_parasitics $spef
}

proc read_parasitics {spef} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

proc report_eco_timing {label} {
    foreach corner {ss ff} {
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
            lappend slacks [lindex [lsort -real [lmap path $paths {get_property $path slack}]] 0]
        }
        puts [format "eco: %s, worst setup %.1f ps and hold %.1f ps at %s" $label {*}$slacks $corner]
    }
    foreach corner {ss ff} {
        puts "eco: $label, worst setup slack at $corner"
        report_checks -path_delay max -corner $corner -format slack_only
        puts "eco: $label, worst hold slack at $corner"
        report_checks -path_delay min -corner $corner -format slack_only
    }
    report_checks -path_delay max -corner ss -group_path_count 5 -format end
    report_checks -path_delay min -corner ff -group_path_count 5 -format end
    report_checks -path_delay max -corner ss -digits 1
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    report_check_types -max_slew -max_capacitance -violators
    report_design_area
}

# Placement and connections of every instance, to find what an edit touched
proc snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_sizes {} {
    set sizes {}
    foreach net [[ord::get_db_block] getNets] {
        dict set sizes [$net getName] [llength [$net getITerms]]
    }
    return $sizes
}

# Wires of every net on a new, resized or moved instance, or whose pins changed, are taken
# off so that the router draws them again.
proc destroy_touched_wires {before sizes} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $sizes $name] || [dict get $sizes $name] != [llength [$net getITerms]]} {
            dict set nets $name $net
        }
    }
    set destroyed 0
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return [list [dict size $nets] $destroyed]
}

# Only new and changed cells move; the rest, and the changed cells named in keep, are
# locked around legalization.
proc legalize_changed {before {keep {}}} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {([dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName])
                || [dict exists $keep $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach inst $locked {
        if {[list {*}[$inst getLocation]] ne [lrange [dict get $before [$inst getName]] 1 2]} {
            incr moved
        }
    }
    return $moved
}

proc route_touched {before sizes label} {
    global eco_dir
    lassign [destroy_touched_wires $before $sizes] nets destroyed
    puts "eco: $label, $nets nets touched, $destroyed wires taken off"
    global_route -end_incremental -congestion_report_file $eco_dir/logs/${label}_congestion.rpt
    detailed_route -output_drc $eco_dir/logs/${label}_drc.rpt -verbose 1
}

if {$step eq "extract"} {
    # Timing of a stage on the updated extraction. The frozen netlist still holds the
    # withdrawn cells, so it is timed with the kit's own Liberty, whose other cells are
    # those of the updated one.
    set stage $::env(ECO_STAGE)
    if {$stage eq "0_frozen"} {
        load_eco_stage $frozen_dir/6_final.odb kit
    } else {
        load_eco_stage $eco_dir/$stage.odb updated
    }
    extract_updated $eco_dir/$stage.spef
    report_eco_timing "$stage, updated extraction"

} elseif {$step eq "swap"} {
    load_eco_stage $frozen_dir/6_final.odb kit
    set block [ord::get_db_block]
    read_parasitics $eco_dir/0_frozen.spef
    remove_fillers

    # Paths through withdrawn cells
    set complex {}
    set other {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $withdrawn $master]} continue
        if {[dict get $withdrawn $master] eq "complex"} {
            lappend complex $inst
        } else {
            lappend other $inst
        }
    }
    puts "eco: [llength $complex] complex AND-OR and OR-AND instances, [llength $other] other withdrawn instances"
    foreach corner {ss ff} {
        set outputs [get_pins -of_objects [get_cells [lmap inst [concat $complex $other] {$inst getName}]] \
                         -filter "direction == output"]
        puts "eco: worst setup slack through withdrawn cells at $corner"
        report_checks -path_delay max -corner $corner -through $outputs -format end -group_path_count 5
        puts "eco: worst hold slack through withdrawn cells at $corner"
        report_checks -path_delay min -corner $corner -through $outputs -format end -group_path_count 5
    }

    set before [snapshot]
    set sizes [net_sizes]
    set swapped {}
    set added 0
    global_route -start_incremental

    source [file join $flow_scripts eco_split.tcl]
    set split_count 0
    set critical 0
    set plans {}
    foreach inst $complex {
        lassign [critical_terms $inst] flag terms
        lappend plans $inst $flag $terms
        incr critical $flag
    }
    puts "eco: $critical of [llength $complex] complex instances on paths with under $split_critical_slack ps of setup slack"

    # Next size of the same family and flavour, for clock gates and SLVT cells
    foreach inst $other {
        set master [[$inst getMaster] getName]
        if {![regexp {^([A-Z0-9]+?)x(\d+(?:p\d+)?|p\d+)[A-Za-z]*_ASAP7_75t_(\w+)$} $master -> stem drive flavour]} {
            error "eco: no drive strength in $master"
        }
        set size [string map {p .} [regsub {^p} $drive 0p]]
        set best ""
        foreach cell [get_lib_cells */${stem}x*_ASAP7_75t_$flavour] {
            set name [get_name $cell]
            if {[dict exists $withdrawn $name]} continue
            regexp {x(\d+(?:p\d+)?|p\d+)[A-Za-z]*_ASAP7} $name -> other_drive
            set other_size [string map {p .} [regsub {^p} $other_drive 0p]]
            if {$other_size > $size && ($best eq "" || $other_size < $best_size)} {
                set best $name
                set best_size $other_size
            }
        }
        if {$best eq "" || ![replace_cell [$inst getName] $best]} {
            error "eco: no larger cell of the family of $master for [$inst getName]"
        }
        dict incr swapped "$master -> $best"
    }

    # An output cell that fits the old cell's sites stays there, and the inner cells are
    # placed around it.
    set keep {}
    set change_of {}
    foreach {inst flag terms} $plans {
        set name [$inst getName]
        lassign [split_complex $inst $flag $terms] change count fits
        dict incr swapped $change
        dict set change_of $name $change
        incr added $count
        if {$fits} {
            dict set keep $name 1
        }
    }
    report_worst_slack -max
    set resplit [resplit_critical $split_resplit_slack]
    puts "eco: [dict size $resplit] splits with under $split_resplit_slack ps of setup slack built again as critical"
    dict for {name result} $resplit {
        lassign $result change count fits
        dict incr swapped [dict get $change_of $name] -1
        dict incr swapped $change
        incr added $count
        if {$fits} {
            dict set keep $name 1
        } else {
            dict unset keep $name
        }
    }
    report_worst_slack -max
    set swapped [dict filter $swapped value {[1-9]*}]
    puts "eco: [dict size $keep] output cells kept in the old cell's place"
    dict for {change count} $swapped {
        puts [format "eco: swapped %6d  %s" $count $change]
    }
    puts "eco: $added cells added by splitting"

    set moved [legalize_changed $before $keep]
    puts "eco: $moved unchanged cells moved by legalization"
    global_connect
    route_touched $before $sizes 1_swap
    save_eco_stage 1_swap

} elseif {$step eq "repair"} {
    # Repair against the extracted wires; the router then draws what the repair touched.
    set stage $::env(ECO_STAGE)
    load_eco_stage $eco_dir/$::env(ECO_FROM).odb updated
    read_parasitics $eco_dir/$::env(ECO_FROM).spef

    set eco_setup_margin 10
    set eco_repair_options {}
    if {[info exists ::env(ECO_HOOKS)]} {
        source $::env(ECO_HOOKS)
    }
    set before [snapshot]
    set sizes [net_sizes]
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin {*}$eco_repair_options
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_repair_options
    set moved [legalize_changed $before]
    puts "eco: $moved unchanged cells moved by legalization"
    global_connect
    route_touched $before $sizes $stage
    save_eco_stage $stage

} elseif {$step eq "hold"} {
    # Hold in both sign-off modes on the extracted repair, as in the routed flow's ECO. The
    # repair above sees only the functional constraints with the test controls free.
    source [file join $flow_scripts hold_eco.tcl]
    set stage $::env(ECO_STAGE)
    read_db $eco_dir/$::env(ECO_FROM).odb
    set_layout_rules
    load_mode_scenes $kit_dir/lib $eco_dir/$::env(ECO_FROM).spef
    source $kit_dir/setRC.tcl
    report_mode_scenes "$::env(ECO_FROM), updated extraction"

    set before [snapshot]
    set sizes [net_sizes]
    global_route -start_incremental
    repair_hold_by_buffers $hold_target $hold_setup_guard $eco_hold_buffer
    report_mode_scenes "after the hold buffers, new nets unwired"
    set moved [legalize_changed $before]
    puts "eco: $moved unchanged cells moved by legalization"
    global_connect
    route_touched $before $sizes $stage
    save_eco_stage $stage

} else {
    load_eco_stage $eco_dir/$::env(ECO_FROM).odb updated

    # The netlist for the equivalence check is written without fillers.
    write_verilog $eco_dir/6_final_logic.v

    # Fill
    filler_placement $filler_cells
    global_connect
    check_placement -verbose

    set report $eco_dir/logs/6_final_drc.rpt
    drt::check_drc -output_file $report
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "eco: $markers routing violations with the fillers in"

    save_eco_stage 6_final
    write_verilog $eco_dir/6_final.v

    # Timing on extracted wires, once the database is written, since extraction drops
    # the router's patches.
    extract_updated $eco_dir/6_final.spef
    puts "eco: clock trees on extracted wires"
    report_clock_latency -digits 1
    foreach corner {ss ff} {
        report_clock_skew -setup -corner $corner -digits 1
        report_clock_skew -hold -corner $corner -digits 1
    }
    report_eco_timing "ECO database, updated extraction"
}
