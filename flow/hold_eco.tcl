# Hold ECO on a routed database against both sign-off modes, shared by the routed flow and
# the kit-update ECO

# Scenes func_ss, func_ff, shift_ss and shift_ff, timed as sign-off times them: each mode's
# own constraints with its case analysis, one set of extracted wires for every scene. The
# modes are made before any constraint is read, since the first mode named replaces the
# default one and drops what was set under it.
proc load_mode_scenes {lib_dir spef} {
    global threshold_flavours macro_masters platform
    set ::clock_tree_built 1
    foreach corner {SS FF} {
        set files($corner) {}
        foreach flavour $threshold_flavours {
            foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                           OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                           SEQ_%sVT_%s_nldm_220123.lib} {
                set file $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
                read_liberty $file
                lappend files($corner) $file
            }
        }
    }
    foreach master $macro_masters {
        read_liberty $platform/lib/NLDM/$master.lib
        foreach corner {SS FF} {
            lappend files($corner) $platform/lib/NLDM/$master.lib
        }
    }

    set_mode func
    set_mode shift
    read_spef -name extracted $spef
    foreach mode {func shift} {
        foreach corner {SS FF} {
            define_scene ${mode}_[string tolower $corner] -mode $mode -liberty $files($corner) -spef extracted
        }
    }
    read_sdc -mode func $::env(FLOW_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

proc report_mode_scenes {label} {
    foreach scene {func_ss func_ff shift_ss shift_ff} {
        puts [format "hold_eco: %s, %s worst setup %.1f ps, worst hold %.1f ps" $label $scene \
                  [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
}

# Every endpoint under the target hold slack in any scene gets a buffer in front of it, for
# up to three rounds, unless the setup slack at that endpoint in some scene is under the
# guard. Wires of the new nets are not estimated: a net without parasitics times as an
# ideal wire, which reads hold a little worse, never better. The caller legalizes the new
# buffers. Returns the buffers added and the endpoints left under the target.
proc repair_hold_by_buffers {target guard buffer} {
    set added 0
    set skipped {}
    for {set round 0} {$round < 3} {incr round} {
        set short {}
        foreach scene {func_ff shift_ff func_ss shift_ss} {
            foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                             -endpoint_path_count 1 -slack_max $target] {
                set pin [get_full_name [get_property $end endpoint]]
                set slack [get_property $end slack]
                if {![dict exists $short $pin] || $slack < [lindex [dict get $short $pin] 0]} {
                    dict set short $pin [list $slack $scene]
                }
            }
        }
        puts "hold_eco: round $round, [dict size $short] endpoints under $target ps of hold slack"
        set inserted 0
        dict for {pin worst} $short {
            lassign $worst slack scene
            if {[get_pins -quiet $pin] eq ""} {
                dict set skipped $pin [list $slack $scene port]
                puts [format "hold_eco: port %s at %.1f ps (%s) left, the chip level owns its hold" $pin $slack $scene]
                continue
            }
            set setup [lindex [lsort -real [lmap scene {func_ss shift_ss func_ff shift_ff} {
                set paths [find_timing_paths -path_delay max -scenes $scene -to [get_pins $pin]]
                expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}
            }]] 0]
            if {$setup < $guard} {
                dict set skipped $pin [list $slack $scene $setup]
                puts [format "hold_eco: %s at %.1f ps (%s) left, setup slack %.1f ps is under %s ps" \
                          $pin $slack $scene $setup $guard]
                continue
            }
            puts [format "hold_eco: %s at %.1f ps (%s), setup slack %.1f ps" $pin $slack $scene $setup]
            insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -buffer_name hold_eco -net_name hold_eco
            incr inserted
        }
        incr added $inserted
        if {!$inserted} break
    }
    puts "hold_eco: $added hold buffers added, [dict size $skipped] endpoints left for setup"
    return [list $added $skipped]
}
