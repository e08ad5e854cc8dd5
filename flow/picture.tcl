# Picture of a placed DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# The supply grid covers the die on M8 and M9, so its wires are left out of the picture.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

set width 900
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PICTURE)
