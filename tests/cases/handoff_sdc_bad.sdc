# A delivered SDC that still needs sign-off's helper and Tcl of its own (failing case)

source /opt/signoff/sdc.tcl

set period 1111
create_clock -name core_clk -period 1111 [get_ports core_clk]

set core_outside [at_mean_arrival core_clk]
set_input_delay -clock core_clk -max $period [get_ports {data_in[*]}]

set half [expr {0.5 * 1111}]
set_output_delay {*}$core_outside -max 500 [get_ports data_out]
set_input_delay -clock core_clk -min 0 [get_ports {data_in[*]}]
