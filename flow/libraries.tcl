# Liberty of one corner from a given folder, after flow/common.tcl

# Standard cells ahead of the macros, so that ps and fF are the units. The macros have a
# typical view only, from the kit, which serves every corner. The folder is a parameter
# because the ECO database is timed with the kit update's libraries.
proc read_corner_libraries {corner {lib_dir ""}} {
    global platform threshold_flavours macro_masters
    if {$lib_dir eq ""} {
        set lib_dir $platform/lib/NLDM
    }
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
}
