# Libraries, parasitics and stage databases for every layout step

set flow_scripts [file dirname [file normalize [info script]]]
source $flow_scripts/settings.tcl
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set top iommu_slice
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}

# Kit files: the platform's, unless a grade names others
foreach {name default} [list liberty_dir $platform/lib/NLDM layer_rc_file $platform/setRC.tcl \
                            extraction_rules $platform/rcx_patterns.rules] {
    if {![info exists $name]} {
        set $name $default
    }
}

proc read_physical_libraries {} {
    global platform threshold_flavours macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $threshold_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
}

# Slow corner by default, standard cells ahead of the macros so that ps and fF are the
# units. From the clock tree on the stages load SS and FF as two corners. The macros have
# a typical view only, which serves at both.
proc read_timing_libraries {{corners SS}} {
    global platform liberty_dir threshold_flavours macro_masters
    if {[llength $corners] > 1} {
        define_corners {*}[string tolower $corners]
    }
    foreach corner $corners {
        set scene {}
        if {[llength $corners] > 1} {
            set scene [list -corner [string tolower $corner]]
        }
        foreach flavour $threshold_flavours {
            foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                           OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                           SEQ_%sVT_%s_nldm_220123.lib} {
                read_liberty {*}$scene $liberty_dir/asap7sc7p5t_[format $group $flavour $corner]
            }
        }
        foreach master $macro_masters {
            read_liberty {*}$scene $platform/lib/NLDM/$master.lib
        }
    }
}

proc read_constraints {} {
    global layer_rc_file untimed_test_controls
    read_sdc $::env(FLOW_SDC)

    # Shift paths are repaired in the same pass as functional ones, so the layout leaves
    # the test controls free. The sign-off modes hold them by case analysis.
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    if {[info exists untimed_test_controls]} {
        set_false_path -setup -from [get_ports $untimed_test_controls]
    }

    source $layer_rc_file
    # The platform gives M8 and M9 no resistance, which stops the drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DHL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

proc set_layout_rules {} {
    global signal_layers clock_layers dont_use_cells slvt_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use $dont_use_cells
    if {[info exists slvt_cells]} {
        set_dont_use $slvt_cells
    }
}

# Threshold mix of the standard cells
proc report_flavours {stage} {
    set counts {R 0 L 0 SL 0}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
        incr cells
        if {[regexp {_ASAP7_75t_(\w+)$} $master -> flavour]} {
            dict incr counts $flavour
        }
    }
    dict for {flavour count} $counts {
        puts [format "%s: %s %d of %d cells (%.1f%%)" $stage $flavour $count $cells [expr {100.0 * $count / $cells}]]
    }
}

# SLVT swaps
# SLVT is barred from every other repair. Here the cells of the paths that still miss the
# margin take their SLVT twins, and then may be sized into SLVT, since the kit update took
# the smallest SLVT size of each family (AO21x1, OR2x2, SDFHx1). No buffer is added.
# Either pass alone left most of the misses (runs/grade_tree.rst).
proc swap_slvt {stage margin} {
    global slvt_cells dont_use_cells
    puts "$stage: worst setup slack before the SLVT swaps"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    unset_dont_use $slvt_cells
    set_dont_use $dont_use_cells
    repair_timing -setup -sequence vt_swap -setup_margin $margin
    repair_timing -setup -sequence {size vt_swap} -setup_margin $margin
    set_dont_use $slvt_cells
    puts "$stage: worst setup slack after the SLVT swaps"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_flavours $stage
}

proc load_stage {name {corners SS}} {
    global flow_dir
    read_db $flow_dir/$name.odb
    read_timing_libraries $corners
    read_constraints
    set_layout_rules
}

proc save_stage {name} {
    global flow_dir
    write_def $flow_dir/$name.def
    write_db $flow_dir/$name.odb.part
    file rename -force $flow_dir/$name.odb.part $flow_dir/$name.odb
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Spare flops (flow/spares.tcl) are kept from sizing and threshold swaps by dont_touch. It
# would also stop the stitching, the tree builder and buffers on their scan inputs, so it
# stands around the design and setup repairs alone.
proc hold_spare_flops {hold} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch $hold
        }
    }
}
