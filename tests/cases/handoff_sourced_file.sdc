source /opt/signoff/sdc.tcl

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 770 [get_ports {in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_data[*]}]
