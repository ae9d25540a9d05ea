source /opt/signoff/sdc.tcl

# core clock, shifting at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# shift mode
# scan_en high selects the scan input of every scan flop and holds the clock gates open
set_case_analysis 1 [get_ports scan_en]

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

# every port at half the shift period
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n pix_* coef_req coef_write coef_addr[*] coef_wdata[*] scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
