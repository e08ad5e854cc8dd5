# Keep-out for the process and thermal monitor at the north-east corner

source [file join [file dirname [info script]] common.tcl]

load_stage 2_3_pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set right [$core xMax]
set top [$core yMax]
set left [expr {$right - [dbu $keepout_size]}]
set bottom [expr {$top - [dbu $keepout_size]}]

# No rows
# Rows that reach into the corner are cut back to its west edge.
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left} continue
    set site [$row getSite]
    set origin_x [$box xMin]
    set sites [expr {($left - $origin_x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $origin_x $y $orient HORIZONTAL $sites [$site getWidth]
    }
    incr cut
}
puts "keepout: $cut rows cut back"

# No cells
odb::dbBlockage_create $block $left $bottom $right $top

# No signal routing below M5
# The routing blockage runs on to the die edge, so that no wire passes between the
# monitor and the edge either.
foreach layer_name $keepout_blocked_layers {
    set layer [[$block getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer $left $bottom [$die xMax] [$die yMax]
}
puts [format "keepout: %.3f %.3f %.3f %.3f, routing blocked on %s" \
          [microns $left] [microns $bottom] [microns $right] [microns $top] $keepout_blocked_layers]

save_stage 2_4_keepout
