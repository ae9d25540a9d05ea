source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# functional mode
# scan_en low selects the functional input of every scan flop and hands the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_views [get_lib_cells -quiet */fakeram7_64x256]
if {[llength $sram_views]} {
    set_timing_derate -cell_delay -early 0.90 $sram_views
    set_timing_derate -cell_delay -late 1.10 $sram_views
}

# core interfaces, against the mean clock arrival
set outside [at_mean_arrival clk]
set stream [get_ports {pix_data[*] pix_valid pix_chunk[*] pix_set}]
set access [get_ports {coef_req coef_write coef_addr[*] coef_wdata[*]}]
set inputs [concat [get_ports rst_n] $stream $access [get_ports {scan_in[*]}]]
set_input_delay {*}$outside -max 770 $inputs
set_input_delay {*}$outside -min 0 $inputs

set slices [get_ports {out_data[*] out_valid[*] out_chunk[*]}]
set outputs [concat $slices [get_ports {coef_rdata[*] busy scan_out[*]}]]
set_output_delay {*}$outside -max 720 $outputs
set_output_delay {*}$outside -min 0 $outputs
