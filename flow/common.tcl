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
    global layer_rc_file
    read_sdc $::env(FLOW_SDC)

    # Shift paths are repaired in the same pass as functional ones, so the layout leaves
    # the test controls free. The sign-off modes hold them by case analysis.
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]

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
