set die_width [expr {$core_width + 2 * $core_margin}]
set channel_west [expr {$core_margin + $sram_width + $macro_halo}]
set channel_east [expr {$die_width - $core_margin - $sram_width - $macro_halo}]
set middle [expr {$die_width / 2}]

# the four slice streams on the north edge in slice order, west to east
set out_pins {}
for {set slice 0} {$slice < 4} {incr slice} {
    lappend out_pins {*}[bus_bits out_data 160 [expr {40 * $slice}] 40] \
        "out_valid\[$slice\]" {*}[bus_bits out_chunk 20 [expr {5 * $slice}] 5]
}
spread_pins $out_pins north $channel_west $channel_east $pin_layer_vertical

# clock at the middle of the south edge
set clock_track [spread_pins clk south [expr {$middle - 0.1}] [expr {$middle + 0.1}] $pin_layer_vertical]

# Everything that feeds the corrector comes from the west, the access
# port from the APB side and the pixels from the gearbox, so all of it
# enters through the west half of the south edge.
set west_pins [concat rst_n scan_en [bus_bits scan_in 2] [bus_bits scan_out 2] \
    coef_req coef_write [bus_bits coef_addr 10] [bus_bits coef_wdata 32] \
    [bus_bits coef_rdata 32] busy \
    pix_valid pix_set [bus_bits pix_chunk 5] [bus_bits pix_data 160]]
spread_pins $west_pins south $channel_west [expr {$middle - 0.5}] $pin_layer_vertical $clock_track
