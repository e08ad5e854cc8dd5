# Scan flops in place of plain ones
#
# Every DFFHQN becomes the SDFH of the same drive and threshold, whose QN has the same
# polarity. The reset synchronizers stay plain and out of the chains, as do flops with an
# asynchronous reset, which have no scan twin. SI is left open until the chains are
# stitched by location.

source [file join [file dirname [info script]] common.tcl]

load_stage 2_6_power

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc excluded {name} {
    global scan_excluded
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
    if {[excluded [string map {\\ ""} [$inst getName]]]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops swapped"

global_connect

save_stage 2_7_scan_swap
