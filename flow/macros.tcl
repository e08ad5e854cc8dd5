# Macro placement from the data flow
#
# Requests enter at the north edge, checks read the tracker tier right below the engine
# ports, and lookups go on south through the middle band to the TLB tier and the walkers
# beside the AXI port. Within a tier the macros of a pair face each other across one
# channel that holds their compare logic, so one way's logic never crosses another's.

source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

proc snap {value step origin} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# A macro's y is a whole number of rows and of M4 tracks (2.16 um), so that its M4 pins
# lie on tracks. x stays on the manufacturing grid.
proc place {inst x y orientation} {
    global macro_y_step
    set x [snap $x 0.001 0]
    set y [snap $y $macro_y_step 0]
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macros: %-48s %-2s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# Macros by role, found by their place in the RTL hierarchy
set tracker_ways {}
set tlb_banks {}
foreach inst [macro_instances] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_tracker\.g_way\[(\d+)\]\.} $name -> way]} {
        dict set tracker_ways $way $inst
    } elseif {[regexp {^u_tlb\.g_way\[(\d+)\]\.g_bank\[(\d+)\]\.} $name -> way bank]} {
        dict set tlb_banks [expr {2 * $way + $bank}] $inst
    } elseif {[string match u_tracker.u_lru.* $name]} {
        set lru $inst
    } elseif {[string match u_walker.u_park.* $name]} {
        set park $inst
    } elseif {[string match u_inval.u_binvq.* $name]} {
        set binvq $inst
    } else {
        error "macros: $name has no place in the plan"
    }
}
if {[dict size $tracker_ways] != 8 || [dict size $tlb_banks] != 8} {
    error "macros: expected 8 tracker ways and 8 TLB banks"
}

# Band heights
set ram [[ord::get_db] findMaster fakeram_256x128]
set ram_width [microns [$ram getWidth]]
set ram_height [microns [$ram getHeight]]
set bands [expr {$core_height - 2 * $ram_height}]
set north_band [snap [expr {$north_band_share * $bands}] $row_height 0]
set south_band [snap [expr {$south_band_share * $bands}] $row_height 0]
set tracker_bottom [snap [expr {$core_top - $north_band - $ram_height}] $macro_y_step 0]
set tlb_bottom [snap [expr {$core_bottom + $south_band}] $macro_y_step 0]

# Tiers
# Pair p holds a mirrored macro (pins east) and an upright one (pins west) across its
# channel. The backs of neighbouring pairs abut, and the outer macros sit on the core edge.
set channel [snap [expr {($core_width - 8 * $ram_width) / 4}] 0.002 0]
proc place_tier {members bottom} {
    global core_left core_right ram_width channel
    for {set pair 0} {$pair < 4} {incr pair} {
        set left [expr {$core_left + $pair * (2 * $ram_width + $channel)}]
        set right [expr {min($left + $ram_width + $channel, $core_right - $ram_width)}]
        place [dict get $members [expr {2 * $pair}]] $left $bottom MY
        place [dict get $members [expr {2 * $pair + 1}]] $right $bottom R0
    }
}
place_tier $tracker_ways $tracker_bottom
place_tier $tlb_banks $tlb_bottom

# Middle band
# The LRU macro sits under the tracker tier at the east edge, the back-invalidation queue
# beside it, and the park queue above the TLB tier. All face west, towards their logic.
set middle_top [expr {$tracker_bottom - $macro_halo}]
set middle_bottom [expr {$tlb_bottom + $ram_height + $macro_halo}]
# An edge 1 nm east of an M3 track put the router's vias at the LRU macro's pins against its
# M4 supply pins (285 spacing and short violations), so each x is snapped to the track phase.
proc register_file_x {x} {
    global register_file_x_step register_file_x_phase
    return [expr {[snap [expr {$x - $register_file_x_phase}] $register_file_x_step 0] + $register_file_x_phase}]
}
set x [register_file_x [expr {$core_right - [microns [[$lru getMaster] getWidth]]}]]
place $lru $x [expr {$middle_top - [microns [[$lru getMaster] getHeight]]}] R0
set x [register_file_x [expr {$x - $small_macro_gap - [microns [[$binvq getMaster] getWidth]]}]]
place $binvq $x [expr {$middle_top - [microns [[$binvq getMaster] getHeight]]}] R0
set x [register_file_x [expr {$x - $small_macro_gap - [microns [[$park getMaster] getWidth]]}]]
place $park $x [expr {ceil($middle_bottom / $macro_y_step - 1e-6) * $macro_y_step}] R0

puts [format "macros: channels %.3f um, bands north %.3f, middle %.3f, south %.3f" $channel \
          [expr {$core_top - $tracker_bottom - $ram_height}] [expr {$tracker_bottom - $tlb_bottom - $ram_height}] \
          [expr {$tlb_bottom - $core_bottom}]]

save_stage 2_2_macros
