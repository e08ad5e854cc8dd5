# iommu_slice_1000, functional mode at 1.0 GHz (ps, fF)

source /opt/signoff/sdc.tcl

set core_period 1000
set ring_period 5000

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test controls
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are not bypassed in functional mode.
set_case_analysis 0 [get_ports scan_mode]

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

# Port budgets count from the mean clock arrival at the registers.
set core_budget_45 [expr {0.45 * $core_period}]
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# core_clk: engine ports, at 45% of the period
set engine_inputs [get_ports {eng_treq_valid eng_treq_data[*] eng_tcpl_ready eng_chk_valid eng_chk_data[*]
                              eng_vrd_ready eng_binv_ready eng_ack_valid eng_ack_data[*]}]
set engine_outputs [get_ports {eng_treq_ready eng_tcpl_valid eng_tcpl_data[*] eng_chk_ready eng_vrd_valid
                               eng_vrd_data[*] eng_binv_valid eng_binv_data[*] eng_ack_ready}]
set_input_delay {*}$core_outside -max 450 $engine_inputs
set_input_delay {*}$core_outside -min 0 $engine_inputs
set_output_delay {*}$core_outside -max 450 $engine_outputs
set_output_delay {*}$core_outside -min 0 $engine_outputs

# core_clk: AXI read master and host invalidation, at 50% of the period
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast
                           hinv_valid hinv_data[*]}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_rready hinv_ready}]
set_input_delay {*}$core_outside -max 500 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 500 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# core_clk: scan data, at 45% of the period
set_input_delay {*}$core_outside -max $core_budget_45 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $core_budget_45 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# core_clk: scan controls
# scan_en and scan_mode also reach the ring node's flops, and those paths take the
# crossing bound below.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max $core_budget_45 $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls

# ring_clk: register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 2500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Clock crossings
# core_clk and ring_clk are asynchronous. Each crossing goes through a handshake synchronizer
# with held data, which must settle within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Held data and handshakes from the ring node settle within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Asynchronous resets
# A reset has no relation to either clock. Its input delay of zero only anchors the crossing
# bound, which then holds the whole path from the pin to one core period. A reset is
# released through a synchronizer in its own domain, so that is all it needs.
set resets [get_ports {core_rst_n ring_rst_n}]
set_input_delay {*}$core_outside -max 0 $resets
set_input_delay {*}$core_outside -min 0 $resets
# Asynchronous reset, bounded by one core period from the pin
set_max_delay $core_period -ignore_clock_latency -from $resets
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from $resets
