# Outline of iommu_slice from the synthesized cell area

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_timing_libraries
read_verilog $::env(NETLIST)
link_design $top
read_constraints

# Areas from the netlist
set block [ord::get_db_block]
set macro_area 0.0
set halo_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo) - $width * $height}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set keepout_area [expr {$keepout_size * $keepout_size}]
set core_area [expr {$macro_area + $halo_area + $keepout_area + $cell_area / $utilization}]

# Die at the aspect ratio, core on whole sites and rows
# The SoC places the die, so the ratio is the die's: (w - 2m)(1.6w - 2m) gives the core area.
set margin_sum [expr {(1.0 + $aspect_ratio) * $core_margin}]
set die_width [expr {($margin_sum + sqrt($margin_sum * $margin_sum - $aspect_ratio * (4 * $core_margin * $core_margin - $core_area))) / $aspect_ratio}]
set core_width [expr {round(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set core_height [expr {round(($aspect_ratio * $die_width - 2 * $core_margin) / $row_height) * $row_height}]

# Frozen outline
# From RTL freeze the die keeps the size that the freeze gave, so a later netlist changes only
# the utilization. The derived size is still printed, for comparison.
if {[info exists frozen_die_width]} {
    puts [format "floorplan: derived die %.3f x %.3f um, frozen %.3f x %.3f um" \
              [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}] \
              $frozen_die_width $frozen_die_height]
    set core_width [expr {$frozen_die_width - 2 * $core_margin}]
    set core_height [expr {$frozen_die_height - 2 * $core_margin}]
}

# Tier and stack fit
# Each tier holds eight 256x128 macros in four pairs, with one pin channel a pair.
set ram [[ord::get_db] findMaster fakeram_256x128]
set ram_width [microns [$ram getWidth]]
set ram_height [microns [$ram getHeight]]
set channel [expr {($core_width - 8 * $ram_width) / 4}]
set tier_width [expr {8 * $ram_width + 4 * $min_channel}]
set bands [expr {$core_height - 2 * $ram_height}]
set north_band [expr {$north_band_share * $bands}]
set middle_band [expr {$middle_band_share * $bands}]
set south_band [expr {$south_band_share * $bands}]
set lru [[ord::get_db] findMaster fakeregfile_128x64]
set middle_needed [expr {[microns [$lru getHeight]] + 2 * $macro_halo}]
set north_needed [expr {$keepout_size + $macro_halo}]

puts [format "floorplan: cell area %.1f um2, macros %.1f, halos %.1f, keep-out %.1f" \
          $cell_area $macro_area $halo_area $keepout_area]
puts [format "floorplan: core %.1f um2, %.3f x %.3f um, utilization %.3f of the free area" \
          [expr {$core_width * $core_height}] $core_width $core_height \
          [expr {$cell_area / ($core_width * $core_height - $macro_area - $halo_area - $keepout_area)}]]
puts [format "floorplan: tier needs %.2f um with %.1f um channels, has %.2f um, channels %.2f um" \
          $tier_width $min_channel $core_width $channel]
puts [format "floorplan: stack of two tiers and bands %.2f um, bands north %.2f, middle %.2f, south %.2f" \
          $core_height $north_band $middle_band $south_band]

if {$channel < $min_channel} {
    error "floorplan: channels of [format %.2f $channel] um are under $min_channel um; the cell area is too small for the tier plan"
}
if {$north_band < $north_needed || $middle_band < $middle_needed} {
    error "floorplan: bands too low for the keep-out ($north_needed um) or the LRU macro ($middle_needed um)"
}

# Die and rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
