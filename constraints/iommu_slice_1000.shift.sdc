# iommu_slice_1000, scan shift (ps, fF)

source /opt/signoff/sdc.tcl

# The tester drives both clock ports from one source at 100 MHz, so in shift the two clocks
# are synchronous, with one period and waveform. Every path between them is timed on its
# real edges, the chain crossings through the lockup latches among them.
set shift_period 10000

# core_clk
create_clock -name core_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test controls
# Shift mode: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds scan_mode high through shift, so the reset pins reach the logic directly
# and scan_mode itself starts no path.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. Every port gets 40% of
# the shift period.
set shift_budget 4000
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# core_clk: engine, AXI, host invalidation and scan ports
set core_inputs [get_ports {eng_treq_valid eng_treq_data[*] eng_tcpl_ready eng_chk_valid eng_chk_data[*]
                            eng_vrd_ready eng_binv_ready eng_ack_valid eng_ack_data[*]
                            axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast
                            hinv_valid hinv_data[*] scan_in[*] scan_en scan_mode}]
set core_outputs [get_ports {eng_treq_ready eng_tcpl_valid eng_tcpl_data[*] eng_chk_ready eng_vrd_valid
                             eng_vrd_data[*] eng_binv_valid eng_binv_data[*] eng_ack_ready
                             axi_arvalid axi_araddr[*] axi_arid[*] axi_rready hinv_ready scan_out[*]}]
set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ring_clk: register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max $shift_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $shift_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Paths between the clocks
# No exception: the register handshake and its held data, which cross asynchronously in
# capture, are plain single-cycle paths of the common shift clock here, and scan_en keeps
# every scan flop on its scan input, so they capture nothing in shift.

# Resets
# With scan_mode high the reset pins reach the logic without their synchronizers. The
# tester holds both resets inactive for the whole shift and changes them only with the
# clocks stopped, between loads, so they have no hold relation to a shift edge. Their paths
# keep the crossing bound of one core period from the pin, 1.0 ns in this grade.
set crossing_bound 1000
set resets [get_ports {core_rst_n ring_rst_n}]
set_input_delay {*}$core_outside -max 0 $resets
set_input_delay {*}$core_outside -min 0 $resets
# Resets held static through shift, bounded by one core period from the pin
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
# Resets held static through shift: no hold relation to a shift edge
set_false_path -hold -from $resets
