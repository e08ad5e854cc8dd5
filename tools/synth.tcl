# gatesyn script for iommu_slice, run by tools.mk
# Arguments come from the environment: TOP, RTL_FILES, STD_LIBS, MACRO_LIBS, DONT_USE, SDC, SYNTH_DIR, THREADS.

set top $::env(TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries
# The standard cells come first because the first Liberty sets the units (ps, fF); the
# macros' own files are in ns and pF.
foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# Registers
# Every RTL register stays, constant or duplicate, so that the sign-off RTL check can pair
# them by name. A flop holds its true value, not its complement, for the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
# The reset synchronizers keep their boundary. Otherwise synthesis folds their scan_mode
# bypass into the logic behind them, and the raw reset then reaches that logic in gates
# even while scan_mode is held low.
read_rtl -top $top {*}$::env(RTL_FILES)
set_keep_hierarchy iommu_reset_sync
link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/stages

# Results
write_netlist -flat $out/$top.v
report_design_area
report_cell_usage
report_wns
report_tns
report_estimate -path_count 5
