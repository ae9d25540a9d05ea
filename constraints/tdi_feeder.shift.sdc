source /opt/signoff/sdc.tcl

# clocks, all shifting at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name link_clk -period 10000 [get_ports link_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# scan_en and scan_mode high select the scan flop inputs, open the clock gates and bypass the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# The tester holds every reset high while the chains shift, since with the synchronizers
# bypassed a reset would clear the chains themselves.
set_case_analysis 1 [get_ports {rst_n link_rst_n presetn}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_views [get_lib_cells -quiet {*/fakeregfile_32x46 */fakeram7_64x256}]
if {[llength $sram_views]} {
    set_timing_derate -cell_delay -early 0.90 $sram_views
    set_timing_derate -cell_delay -late 1.10 $sram_views
}

# core clock ports, the array's included
set core_clock [at_mean_arrival clk]
set core_in [list [get_ports arr_shift_req]]
set core_out [list [get_ports {arr_mask[*] arr_entry[*] arr_valid[*]}]]
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_in [get_ports "scan_in\[$chain\]"]
    lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 5000 [concat {*}$core_in]
set_input_delay {*}$core_clock -min 0 [concat {*}$core_in]
set_output_delay {*}$core_clock -max 5000 [concat {*}$core_out]
set_output_delay {*}$core_clock -min 0 [concat {*}$core_out]

# link clock ports
set link_clock [at_mean_arrival link_clk]
set link_in [get_ports {link_data[*] link_valid scan_in[20]}]
set link_out [get_ports {link_ready scan_out[20]}]
set_input_delay {*}$link_clock -max 5000 $link_in
set_input_delay {*}$link_clock -min 0 $link_in
set_output_delay {*}$link_clock -max 5000 $link_out
set_output_delay {*}$link_clock -min 0 $link_out

# apb clock ports
set apb_clock [at_mean_arrival pclk]
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[21]}]
set apb_out [get_ports {prdata[*] pready pslverr scan_out[21]}]
set_input_delay {*}$apb_clock -max 5000 $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max 5000 $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# crossings between link_clk and clk
# The write pointer crosses in Gray code, and the flush request and acknowledge after a link reset
# as held levels, each through sync_2ff. One clk period keeps the pointer bits less than a write
# period apart, and hold has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]
# The read pointer (Gray code) and the read side's stop level cross back, bounded the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]
# The FIFO regfiles take both clocks, but their Liberty has no arc from wclk to rdata_out,
# so the words themselves form no timed path between the clocks.

# crossings between pclk and clk
# The bridge request and the synchronized APB reset cross through sync_2ff. Address, data and
# direction are held from before the request rises until the acknowledge returns, so one clk
# period bounds their skew against the synchronized request.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and the synchronized core reset cross back through sync_2ff, with the
# response held from before the acknowledge rises.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
