# Worst setup and hold of the routed design in one mode at one corner, as sign-off reads them

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing_figures.tcl]

set stage $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
set mode_sdc $::env(TIMING_SDC)
set mode [file rootname [file tail $mode_sdc]]
set faults 0
set lib_dir [expr {[info exists ::env(TIMING_LIB_DIR)] ? $::env(TIMING_LIB_DIR) : ""}]

# One corner a session, the mode's own case analysis, extracted wires read before the
# constraints so that the port budgets count from the extracted trees
read_db $flow_dir/$stage.odb
read_corner_libraries $corner $lib_dir
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "timing_report: no $kind path at $corner"
    }
    set path [lindex [lsort -real -index 0 [lmap each $paths {list [get_property $each slack] $each}]] 0 1]
    set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    puts [format "timing_report: %s %s %s %.1f ps at %s, %d endpoints failing" $mode $corner $kind \
              [get_property $path slack] [get_full_name [get_property $path endpoint]] $failing]
    incr faults $failing
}

# Chain crossings in shift: the paths into and out of every lockup latch
set latches {}
if {[string match *shift* $mode]} {
    set latches [get_cells scan_lockup_*]
}
foreach latch $latches {
    set name [get_full_name $latch]
    foreach {side pin} [list into $name/D out_of $name/Q] {
        foreach {kind delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -through [get_pins $pin]]
            if {![llength $paths]} {
                puts "timing_report: FAIL no $kind check on the chain crossing $side $name at $corner"
                incr faults
                continue
            }
            set path [lindex $paths 0]
            if {[get_property $path slack] < 0} {
                incr faults
            }
            puts [format "timing_report: %s %s chain crossing %s %s %s: %s %.1f ps (%s to %s)" \
                      $mode $corner $side $name $kind \
                      [get_full_name [get_property $path endpoint_clock]] [get_property $path slack] \
                      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}

# Worst slacks of the whole design, each clock pair and each port, for the hand-off check
if {[info exists ::env(TIMING_CSV)]} {
    write_timing_figures $::env(TIMING_CSV) [lindex [split $mode .] end] $corner
}

report_checks -path_delay min -digits 1
report_checks -path_delay max -digits 1

if {$faults} {
    error "timing_report: $faults failing endpoints or untimed chain crossings in $mode at $corner"
}
