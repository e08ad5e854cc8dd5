# Abstract and netlists of a routed database for the chip level

source [file join [file dirname [info script]] common.tcl]

set stage $::env(HANDOFF_STAGE)
set out $::env(HANDOFF_DIR)

read_db $flow_dir/$stage.odb
set block [ord::get_db_block]

# Abstract
write_abstract_lef $out/$top.lef.part

# Keep-out blockage
# The abstract is drawn from the shapes in the database, and the keep-out has none below M5,
# so its M1 to M4 blockages are listed here for scripts/abstract_keepout.py to add.
set channel [open $out/keepout_blockages.txt w]
set found 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $keepout_blocked_layers} continue
    puts $channel [format "%s %.4f %.4f %.4f %.4f" [$layer getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    incr found
}
close $channel
if {$found != [llength $keepout_blocked_layers]} {
    error "handoff: $found keep-out blockages in the database, expected one on each of $keepout_blocked_layers"
}
puts "handoff: $found keep-out blockages on $keepout_blocked_layers"

# Netlists
# Fill, tap and decap cells have no function, so the netlist for simulation and
# integration leaves them out. The LVS netlist keeps them, with the supplies.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
set physical_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_masters} {
        incr physical_count
    }
}
puts "handoff: $physical_count fill, tap and decap instances of [llength $physical_masters] masters"
write_verilog -remove_cells $physical_masters $out/$top.v
write_verilog -include_pwr_gnd $out/$top.lvs.v
