source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name link_clk -period 1333 [get_ports link_clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk link_clk pclk}]
}

# functional mode
# scan_en and scan_mode low select the functional flop inputs and the reset synchronizers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# array interface, north edge
# The array clocks its flops 450 ps after our clk pin, and its ports have 650 ps on each side
# of that edge. Restated against the clk pin, a mask must arrive 1000 + 450 - 650 = 800 ps after
# the launching edge, and the request arrives 1100 ps after the edge that launched it, at every corner.
set mask [get_ports {arr_mask[*] arr_entry[*] arr_valid[*]}]
set_output_delay -clock clk -max 200 $mask
set_output_delay -clock clk -min 200 $mask
set_input_delay -clock clk -max 1100 [get_ports arr_shift_req]
set_input_delay -clock clk -min 1100 [get_ports arr_shift_req]

# data link, south edge
set link_clock [at_mean_arrival link_clk]
set link_inputs [get_ports {link_data[*] link_valid}]
set_input_delay {*}$link_clock -max 530 $link_inputs
set_input_delay {*}$link_clock -min 530 $link_inputs
set_output_delay {*}$link_clock -max 530 [get_ports link_ready]
set_output_delay {*}$link_clock -min 530 [get_ports link_ready]

# apb, west edge
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 5000 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 5000 $apb_outputs

# scan chains, a quarter of their clock while they carry no data
set core_clock [at_mean_arrival clk]
set core_in {}
set core_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_in [get_ports "scan_in\[$chain\]"]
    lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 250 [concat {*}$core_in]
set_input_delay {*}$core_clock -min 0 [concat {*}$core_in]
set_output_delay {*}$core_clock -max 250 [concat {*}$core_out]
set_output_delay {*}$core_clock -min 0 [concat {*}$core_out]
set_input_delay {*}$link_clock -max 334 [get_ports {scan_in[20]}]
set_input_delay {*}$link_clock -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$link_clock -max 334 [get_ports {scan_out[20]}]
set_output_delay {*}$link_clock -min 0 [get_ports {scan_out[20]}]
set_input_delay {*}$apb_clock -max 2500 [get_ports {scan_in[21]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$apb_clock -max 2500 [get_ports {scan_out[21]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[21]}]

# asynchronous resets
# Each reset pin is asserted at any time and released through the reset_sync of its own domain.
# The wire is bounded to one clk period, and hold is dropped because the synchronizer resolves
# the release.
set resets [get_ports {rst_n link_rst_n presetn}]
set_max_delay -ignore_clock_latency -from $resets 1000
set_false_path -hold -from $resets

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
