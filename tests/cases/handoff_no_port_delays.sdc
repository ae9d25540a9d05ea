current_design tdi_slice
set_units -time ps -capacitance fF
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
