set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {$core_width + 2 * $core_margin}]
set middle [expr {$die_width / 2}]

proc pin_x {inst_name pin_name} {
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

proc pin_x_of_port {port_name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $port_name] getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

# array ports straight above the slice pins that drive them
set north_pins {}
set north_targets {}
foreach slice $slices {
    regexp {(\d+)} $slice -> index
    for {set bit 0} {$bit < 256} {incr bit} {
        lappend north_pins "arr_mask\[[expr {256 * $index + $bit}]\]"
        lappend north_targets [pin_x $slice "mask_bits\[$bit\]"]
    }
    for {set bit 0} {$bit < 5} {incr bit} {
        lappend north_pins "arr_entry\[[expr {5 * $index + $bit}]\]"
        lappend north_targets [pin_x $slice "mask_entry\[$bit\]"]
    }
    lappend north_pins "arr_valid\[$index\]"
    lappend north_targets [pin_x $slice mask_valid]
}
set north_tracks [place_on_tracks $north_pins $north_targets north 0 $die_width $pin_layer_vertical]

# row-shift request at the middle of the north edge
place_on_tracks arr_shift_req [list $middle] north 0 $die_width $pin_layer_vertical $north_tracks

# core clock and reset at the middle of the south edge
set clock_tracks [place_on_tracks {clk rst_n} [list $middle [expr {$middle + 2}]] south \
    0 $die_width $pin_layer_vertical]

# link under the FIFO macros and link registers
set fifo_east [expr {$fifo_x + 5 * $fifo_pitch + 6.08}]
set link_pins [concat link_clk link_rst_n link_ready link_valid [bus_bits link_data 256]]
spread_pins $link_pins south [expr {$fifo_x - 20}] [expr {$fifo_east + 10}] \
    $pin_layer_vertical $clock_tracks

# APB and scan on the west edge, beside the lower band
set band_top [expr {$slice_y - $macro_halo}]
set west_pins [concat pclk presetn psel penable pwrite [bus_bits paddr 13] \
    [bus_bits pwdata 32] [bus_bits prdata 32] pready pslverr \
    scan_en scan_mode [bus_bits scan_in 22] [bus_bits scan_out 22]]
spread_pins $west_pins west $core_margin $band_top $pin_layer_horizontal

# The request is captured in the middle channel, in the top row beside
# its pin, and the register is fixed there before placement.
set request_net [[$block findBTerm arr_shift_req] getNet]
set capture ""
foreach iterm [$request_net getITerms] {
    if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        set capture [$iterm getInst]
    }
}
if {$capture eq ""} {
    error "no register takes arr_shift_req straight from its pin"
}
set request_x [pin_x_of_port arr_shift_req]
set top_row ""
foreach row [$block getRows] {
    if {$top_row eq "" || [[$row getBBox] yMax] > [[$top_row getBBox] yMax]} {
        set box [$row getBBox]
        if {[$box xMin] <= $request_x * $dbu && [$box xMax] >= $request_x * $dbu} {
            set top_row $row
        }
    }
}
set site_width [[$top_row getSite] getWidth]
set row_box [$top_row getBBox]
set capture_x [expr {[$row_box xMin] + (round($request_x * $dbu - [$row_box xMin]) - [[$capture getMaster] getWidth] / 2) / $site_width * $site_width}]
$capture setOrient [$top_row getOrient]
$capture setLocation $capture_x [$row_box yMin]
$capture setPlacementStatus FIRM
puts "placement: [$capture getName] fixed at [expr {double($capture_x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]"
