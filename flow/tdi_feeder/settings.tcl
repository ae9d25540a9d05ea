# core outline in um, a whole number of sites (0.054) and rows (0.27)
set core_width 486.00
set core_height 258.66
set core_margin 1.08

# partitions: four slices along the north edge, 10 um apart, and the
# corrector 10 um under them, centred on the middle channel
set partition_channel 10.0
set corrector_gap 10.0

# band of rows between the north edge and the slices for the array ports'
# buffers, the slices' halo included (14 rows)
set port_band 3.78

# standard-cell keep-out around partitions and FIFO macros, in um
set macro_halo 2.0

# FIFO macros in a row west of the corrector, pins east, 16 um apart
set fifo_x 40.0
set fifo_y 30.0
set fifo_pitch 16.0

# routing
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9

# scan chains per clock, after the 18 chains of the partitions
set scan_chains {clk 2 link_clk 1 pclk 1}
set scan_port_offset 18
set synchronizer_stages {first_stage second_stage}

# pin edges
set pin_edges {
    arr_*      north
    link_*     south
    clk        south
    rst_n      south
    p*         west
    scan_*     west
}
set clock_pin_edge south
set pin_layer_vertical M5
set pin_layer_horizontal M4

# placement
set place_density 0.55
# ports timed against the clock pin, and the insertion that the tree is
# expected to add in front of their registers, in ps. The top's registers
# are clocked with the partitions' own, about 500 ps after the pin, and at
# 250 ps the placer pulled the request register to the north edge, where
# the tree reached it 130 ps after the others.
set pin_timed_ports {arr_*}
set expected_insertion 450

# supply grid
set pdn_script flow/tdi_feeder/pdn.tcl

# macro views: FIFO macros and the partitions' abstracts
set macro_lefs [list \
    $platform/lef/fakeregfile_32x46.lef \
    build/tdi_slice/tdi_slice.lef \
    build/dose_corrector/dose_corrector.lef]
set macro_libs [dict create \
    slow [list $platform/lib/NLDM/fakeregfile_32x46.lib \
        build/tdi_slice/tdi_slice_slow.lib build/dose_corrector/dose_corrector_slow.lib] \
    fast [list $platform/lib/NLDM/fakeregfile_32x46.lib \
        build/tdi_slice/tdi_slice_fast.lib build/dose_corrector/dose_corrector_fast.lib]]

# tree, repair, routing and fill as in the partitions, with the top's
# clock wires also on M7
source flow/common/partition_settings.tcl

# In shift mode arr_shift_req is timed from the mean register with no
# minimum delay, and its register beside the pin hung on an unshared
# branch that came 54 ps after that register at FF, 5% derate included.
# The register therefore leads the mean by 40 ps at SS, inside sign-off's
# port skew of 50 ps. Its long tap wire barely shrinks at FF, so the lead
# is smaller there and the ECO's shift pass adds what hold still needs.
set capture_tap_lead 40
set clock_routing_layers M4-M7
lappend routing_adjustments M7 0.15

# partition clock feeds: repeaters along the path from the clock port,
# with delay stages where a feed or the top's tree arrives early
set feed_buffer BUFx12f_ASAP7_75t_L
set feed_spacing 60.0
set feed_tolerance 5.0
set feed_stage_limit 24

# The top's upper tree levels drove 60 to 70 fF over 100 um and more, with
# 60 to 70 ps of wire delay after routing, so its branches get repeaters
# at a shorter distance.
set clock_buffer_distance 30

# The tree without gates is balanced to its 90th percentile (cts.tcl).
set clock_target_percentile 90

# Flat timing counts the scan inputs from the mean of the whole clk
# domain, which came 35 to 95 ps before the top's own registers at FF, so
# their hold paths keep a wider margin here, in ps.
set input_hold_ports {scan_in*}
set input_hold_margin 40
set input_hold_cell HB4xp67_ASAP7_75t_L

# spare cells, clear of the port band
set spare_groups 17
set spare_clock clk
set spare_register_reach 10
set spare_north_band $port_band
