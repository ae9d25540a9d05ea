# the slice's clock and input delays with every output delay left out,
# so that the checks must find unconstrained endpoints
create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 500 [lsearch -all -inline -not [all_inputs] [get_ports clk]]
