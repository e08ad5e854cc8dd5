# Options of laypnr's own, which the layout steps add to OpenROAD's commands

# Clock tree: a bound on all skew, and on the slew at register clock pins
set cts_tool_options [list -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew]
