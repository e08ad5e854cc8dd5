# Power grid

source [file join [file dirname [info script]] common.tcl]

load_stage 2_5_taps

set block [ord::get_db_block]
set core_left [microns [[$block getCoreArea] xMin]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps in the channels
# The channels between the macros of a pair repeat every two macros and a channel. M5
# straps repeat six times in that period, with one VDD and VSS pair centred in each
# channel, so the rails of every channel reach the grid. A macro grid cuts the core straps
# that cross it, and at three a period the rows beside the walker's park file ran 13.8 um
# of rail to the next strap (1.85% of VSS drop there); at six no rail runs over 7 um.
set rams [lsort -real -unique [lmap inst [macro_instances] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128" || [$inst getOrient] ne "MY"} continue
    microns [[$inst getBBox] xMin]
}]]
set period [expr {[lindex $rams 1] - [lindex $rams 0]}]
set ram_width [microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set channel [expr {$period - 2 * $ram_width}]
set strap_width 0.216
set strap_spacing 0.072
set strap_pitch [expr {$period / $core_straps_per_period}]
set channel_centre [expr {[lindex $rams 0] + $ram_width + $channel / 2 - $core_left}]
set strap_offset [expr {fmod($channel_centre - $strap_width - $strap_spacing / 2, $strap_pitch)}]
puts [format "power: M5 straps every %.3f um from %.3f um, channels of %.3f um" $strap_pitch $strap_offset $channel]

# Standard cell grid, fed from M9
# Every layer from M5 up carries straps of its own, joined only to the layers next to it.
# A via stack from M5 straight to M8 leaves M6 and M7 pads as tall as the M8 strap, over
# the kit's 0.64 um maximum width, and at minimum width they chain single cuts. M6 runs
# under each M8 strap and M7 over each M5 pair, so each M5 strap meets M8 through straps
# of legal width, with a full via array at every crossing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch [format %.3f $strap_pitch] -offset [format %.3f $strap_offset]
add_pdn_stripe -grid core -layer M6 -width $middle_strap_width -pitch $m8_strap_pitch \
    -offset [expr {$top_strap_offset + ($top_strap_width - $middle_strap_width) / 2}]
add_pdn_stripe -grid core -layer M7 -width $middle_strap_width -spacing $middle_strap_spacing \
    -pitch [format %.3f $strap_pitch] -offset [format %.3f [expr {$strap_offset - ($middle_strap_width - $strap_width) / 2}]]
# M9 straps of each net come closer than the narrowest macro plus a strap, so that every
# macro grid meets both nets on M9.
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -pitch $m8_strap_pitch -offset $top_strap_offset
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -pitch $m9_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM and register file grids over the macros' M4 supply pins
# Each macro grid carries its own M5 to M7 straps, and its M7 straps meet the core grid's
# M8 straps that cross the macro. A register file is narrower than the M9 pitch but is
# crossed by two or three M8 straps of each net, which take its current sideways to M9.
# The register files' grids span the whole halo, the SRAMs' a quarter of it, so that the
# core straps still reach the rows beside an SRAM.
foreach {grid cells halo} [list \
        sram {fakeram_256x128} [expr {$macro_halo / 4}] \
        regfile {fakeregfile_128x64 fakeregfile_64x64} $macro_halo] {
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $cells -halo $halo -grid_over_boundary
    add_pdn_stripe -grid $grid -layer M5 -width $strap_width -spacing $strap_spacing -pitch $macro_strap_pitch -offset 1.0
    add_pdn_stripe -grid $grid -layer M6 -width $middle_strap_width -spacing $middle_strap_spacing -pitch $macro_strap_pitch -offset 2.0
    add_pdn_stripe -grid $grid -layer M7 -width $middle_strap_width -spacing $middle_strap_spacing -pitch $macro_strap_pitch -offset 1.0
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_6_power
