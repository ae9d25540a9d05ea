# core outline in um, a whole number of sites (0.054) and rows (0.27)
set core_width 109.35
set core_height 183.06
set core_margin 1.08
set utilization_target 54

# standard-cell keep-out around each SRAM, in um
set macro_halo 2.0

# gap between stacked SRAMs, in um
set macro_stack_gap 0.048

# routing
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# scan chains per clock
set scan_chains {clk 4}
set scan_port_offset 0
set synchronizer_stages {}

# pin edges
set pin_edges {
    mask_* north
    *      south
}
set clock_pin_edge south
set pin_layer_vertical M5
set pin_layer_horizontal M4

# placement
set place_density 0.55

# The comparators and their hold buffers packed 5 um bins of the channel to
# 88% of their area, with up to 28 pins per um2, and detailed routing left
# most of its markers on M2 there. One free site each side of every cell
# gives the router room to reach the pins.
set cell_padding 1

# macro views; the SRAM model has one view for every corner
set macro_lefs [list $platform/lef/fakeram7_64x256.lef]
set macro_libs [dict create \
    slow [list $platform/lib/NLDM/fakeram7_64x256.lib] \
    fast [list $platform/lib/NLDM/fakeram7_64x256.lib] \
    typical [list $platform/lib/NLDM/fakeram7_64x256.lib]]

# supply grid
set pdn_script flow/common/pdn_partition.tcl

# ports timed against the clock pin, and the insertion that the tree is
# expected to add in front of their registers, in ps
set pin_timed_ports {mask_bits* mask_entry* mask_valid}
set expected_insertion 250

# tree, repair, routing and fill
source flow/common/partition_settings.tcl

# spare cells
# The slice keeps 0.07 point under the upper bound of its utilization for
# the hold repair of a new build, so it carries 0.88% in spares.
set spare_groups 24
set spare_clock clk
set spare_register_reach 10
set spare_north_band 0
