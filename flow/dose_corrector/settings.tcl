# core outline in um, a whole number of sites (0.054) and rows (0.27)
set core_width 195.48
set core_height 48.60
set core_margin 1.08
set utilization_target 54

# standard-cell keep-out around each SRAM, in um
set macro_halo 2.0

# routing
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# scan chains per clock
set scan_chains {clk 2}
set scan_port_offset 0
set synchronizer_stages {}

# pin edges
set pin_edges {
    out_* north
    *     south
}
set clock_pin_edge south
set pin_layer_vertical M5
set pin_layer_horizontal M4

# placement
set place_density 0.55
set pin_timed_ports {}
set expected_insertion 0

# supply grid
set pdn_script flow/common/pdn_partition.tcl

# macro views; the SRAM model has one view for every corner
set macro_lefs [list $platform/lef/fakeram7_64x256.lef]
set macro_libs [dict create \
    slow [list $platform/lib/NLDM/fakeram7_64x256.lib] \
    fast [list $platform/lib/NLDM/fakeram7_64x256.lib] \
    typical [list $platform/lib/NLDM/fakeram7_64x256.lib]]

# tree, repair, routing and fill
source flow/common/partition_settings.tcl

# spare cells
set spare_groups 18
set spare_clock clk
set spare_register_reach 10
set spare_north_band 0
