# mask bits over the columns they drive, bit 0 at the west end
set die_width [expr {$core_width + 2 * $core_margin}]
set mask_tracks [spread_pins [bus_bits mask_bits 256] north 0 $die_width $pin_layer_vertical]

# entry and valid leave for the array too, on free tracks at the middle
set middle_pins [concat [bus_bits mask_entry 5] mask_valid]
set middle [expr {$die_width / 2}]
spread_pins $middle_pins north [expr {$middle - 1.2}] [expr {$middle + 1.2}] \
    $pin_layer_vertical $mask_tracks

# clock at the middle of the south edge
set clock_track [spread_pins clk south [expr {$middle - 0.1}] [expr {$middle + 0.1}] $pin_layer_vertical]

# the rest under the channel and the open corner east of it, in the order
# the top brings them: configuration from the west, pixels from the east
set south_pins [concat \
    [bus_bits cfg_wdata 32] [bus_bits cfg_addr 3] cfg_write [bus_bits cfg_rdata 32] \
    scan_en [bus_bits scan_in 4] [bus_bits scan_out 4] rst_n \
    op_valid op_write op_blank [bus_bits op_addr 6] [bus_bits op_entry 5] \
    in_valid [bus_bits in_chunk 5] [bus_bits in_data 40]]
set channel_west [expr {$core_margin + $sram_width + $macro_halo}]
set south_east [expr {$die_width - $macro_halo}]
spread_pins $south_pins south $channel_west $south_east $pin_layer_vertical $clock_track
