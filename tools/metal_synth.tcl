# gatesyn script for the change's logic on spare cells, run by tools.mk
# Arguments come from the environment: TOP, RTL_FILES, STD_LIBS, SPARE_CELLS, SDC, SYNTH_DIR.

set top $::env(TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count 1

# Libraries
# Only the masters that the spare islands hold may be used, and of those only the logic
# gates: the flops are the design's own ports here, and ties are not taken.
foreach lib $::env(STD_LIBS) {
    read_liberty $lib
}
set_dont_use *
unset_dont_use $::env(SPARE_CELLS)

# Design
# One part of the logic at a time. No net has more than four loads, since a spare's x1 drive
# sets the delay.
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top
if {$::env(SDC) ne ""} {
    read_sdc $::env(SDC)
}
synthesize -goal area -effort high

# Results
write_netlist -flat $out/$top.v
report_cell_usage
