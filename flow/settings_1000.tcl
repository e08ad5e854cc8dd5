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

# Routing
# Setup repair on the global routes closes every end that it can reach, not only the worst.
# With the spare cells in, the repair stopped at one clock gate's enable 41 ps short of the
# margin, and left the other ends where they stood with it (runs/grade_spares.rst). The
# option is the layout tool's own (tools/layout_hooks.tcl).
set repair_reachable_ends 1

# Fill
# SLVT cells sit on their own implant, so the gaps beside them need the SLVT fillers.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Spare cells (doc/grade_1000.rst, Spare cells)
# About 1.5% of the 92,348 standard cells that release 1.1 placed (1,385): 1,160 cells of
# the mix, to which the islands' minimum size and their tie cells, one for 24 inputs, add
# about 250. The islands stand where the logic is: a tile of 24 um that holds logic gets one, and every logic cell must lie within
# the reach of 35 um (Manhattan) of an island. A net of that length on M2 to M4, driven by an
# x1 spare NAND2 at SS under the updated capacitance, adds 49.9 ps to the spare's own delay,
# which is the layout's setup margin of 50 ps (make spare-reach). The islands are planned 5 um inside the reach, for the cells
# that the second placement and the legalizer still move. The mix is in the order in which
# an island is filled: the smallest island takes the first six. The kit has no 2:1 mux
# cell, so AO22x1 with a spare inverter serves as one.
set spare_cells 1160
set spare_tile 24
set spare_reach 35
set spare_reach_allowance 5
set spare_island_minimum 6
set spare_mix {SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
    AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
    INVx1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    AOI211x1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 24
