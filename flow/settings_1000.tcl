# Layout settings of the 1.0 GHz grade, iommu_slice_1000, read after flow/settings.tcl
# Die, rows, pins, keep-out and macro places stay those of the 900 MHz slice, so only what
# differs stands here.

# Libraries
# The updated kit: Liberty without the withdrawn cells, and layer RC and extraction rules with
# 12% more capacitance on M2 to M7. The macros keep the platform's Liberty.
set liberty_dir build/kit_update/lib
set layer_rc_file build/kit_update/setRC.tcl
set extraction_rules build/kit_update/rcx_patterns.rules
set threshold_flavours {R L SL}

# Constraints
# The layout leaves the test controls free, so that the shift paths get their hold repair.
# Sign-off holds them constant in both modes, so no path starts at them there, and the grade's
# layout leaves their setup untimed as well. With their functional budget of 450 ps they bound
# the clock gates' enables after the tree, and took SLVT and buffers from the real paths.
set untimed_test_controls {scan_en scan_mode}

# Synthesis
# The kit's only full adder, FAx1, drives its outputs weakly and has no SLVT twin in the
# updated kit. The tracker's victim-score adders built of it missed the placed clock by 161 ps
# (runs/grade_place.rst).
set synthesis_flavours {L R}
set synthesis_held_cells {FAx1*}

# Placement
# The margin is room for the clock tree and the routed wires. SLVT is held back from
# synthesis and from the first repair, and then spent on the paths that still miss the
# margin, so that the share goes where the paths are.
set setup_margin 50
set slvt_cells *_ASAP7_75t_SL
# No second placed report with more capacitance, since the updated RC is read already
set wire_capacitance_report 1.0

# Fill
# SLVT cells sit on their own implant, so the gaps beside them need the SLVT fillers.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
