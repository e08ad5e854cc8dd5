# Layout settings of iommu_slice, by stage (um unless noted)
# scripts/check_floorplan.py reads this file too, so keep to plain "set name value" lines.

# Libraries
set threshold_flavours {R L}
set max_slvt_share 0.25
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Floorplan
set utilization 0.52
set aspect_ratio 1.6
set core_margin 1.62
# Frozen outline, die at 1.6 (47,320 um2): core 168.750 x 271.890 um
set frozen_die_width 171.990
set frozen_die_height 275.130
set macro_halo 1.0
set min_channel 5.0
set north_band_share 0.325
set middle_band_share 0.45
set south_band_share 0.225

# Macros
set allowed_orientations {R0 MY}
set small_macro_gap 4.0
set macro_y_step 2.16
# Register files face west with their pins on M4: x on a 0.144 um grid (where the M3 and M5
# tracks repeat together) plus 0.028 um keeps each one's west edge between tracks
set register_file_x_step 0.144
set register_file_x_phase 0.028

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set keepout_pin_clearance 2.0

# Keep-out
set keepout_size 25.0
set keepout_blocked_layers {M1 M2 M3 M4}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set routing_adjustment 0.25

# Power grid
set rail_width 0.018
set core_straps_per_period 6
set macro_strap_pitch 4.32
set top_strap_width 1.6
set top_strap_offset 2.0
set middle_strap_width 0.288
set middle_strap_spacing 0.072
set m8_strap_pitch 10.8
set m9_strap_pitch 9.6

# Taps
set tap_distance 25

# Scan
set scan_chains 16
set scan_excluded {u_core_rst_sync.* u_ring_rst_sync.*}
set scan_balance 0.05

# Placement
set placement_density 0.62
set setup_margin 50
# Capacitance on M2 to M7 for a second placed slack report, as the kit update raises it
set wire_capacitance_report 1.12

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
# The 5% derates cost up to a tenth of the insertion delay, so it is held to ten times the skew bound.
set clock_max_insertion 400
set clock_max_sink_slew 60
# Branch balance after the tree (ps, um). The smallest buffers are left out, since their
# delay falls far more from SS to FF than that of the tree's own cells.
set clock_balance_window 10
set clock_balance_tolerance 2
set clock_balance_radius 10
set clock_balance_rounds 3
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_balance_buffers {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set hold_margin 20
set eco_hold_margin 10
# Hold ECO on the routed design in both modes: the target on the flow's extraction is the
# sign-off margin plus the most that the flow has read hold better than sign-off.
set hold_target 15
set hold_setup_guard 30
set eco_hold_buffer BUFx2_ASAP7_75t_R

# Fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
