# Timing model of a routed database at one corner

source [file join [file dirname [info script]] handoff_common.tcl]

# A driving cell on the inputs would be counted into every arc of the model, the clock
# ports' arcs included, so the SDC read here has none.
load_corner

read_spef $out/$top.$corner.spef
puts [format "handoff: %s worst setup slack %.1f ps, worst hold slack %.1f ps" \
          $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Timing model
# Only this corner is loaded. With several, every model takes the slow corner's
# clock-to-output, which hides hold misses at the chip level.
write_timing_model -library_name ${top}_$corner $out/$top.$corner.lib
