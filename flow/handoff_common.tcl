# A routed database at one corner, timed as the hand-off views see it

source [file join [file dirname [info script]] common.tcl]

set stage $::env(HANDOFF_STAGE)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# Standard cells of the corner ahead of the macros, so that ps and fF are the units. The
# macros have one typical view, which serves every corner. The Liberty folder is a
# parameter because the ECO database is timed with the kit update's libraries.
proc load_corner {} {
    global flow_dir stage corner platform threshold_flavours macro_masters
    read_db $flow_dir/$stage.odb
    set lib_dir $::env(HANDOFF_LIB_DIR)
    foreach flavour $threshold_flavours {
        foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                       OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                       SEQ_%sVT_%s_nldm_220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $corner]
        }
    }
    foreach master $macro_masters {
        read_liberty $platform/lib/NLDM/$master.lib
    }

    # Functional constraints without drivers on the inputs
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
}
