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

# clock tree
set clock_estimate_layer M5
set clock_routing_layers M4-M6
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 30
set clock_buffer_distance 40
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_buffer_delay 40

# ps of tap arrival traded for one um of wire to the macro
set tap_distance_weight 0.5

# SRAM clock pins lead the registers that launch their inputs by this
# much at the slow corner, in ps. The lead shrinks with the tree's delay
# to about 35 ps at the fast corner, where the macro's 50 ps hold time
# does not shrink.
set sram_tap_lead 65

# buffer put in front of a clock gate for each step of this many ps by
# which the gate's registers lead the free ones at the slow corner
set gate_delay_buffer BUFx4_ASAP7_75t_L
set gate_delay_step 8

# timing repair margins, in ps
set setup_margin 5
set hold_margin 8

# Sign-off read the routed corrector's fast-corner hold 7 ps worse than the
# flow's extraction, so the routed database is repaired to a wider margin.
set eco_hold_margin 12

# routing and fill
set routing_adjustment 0.25

# Fill goes in after detailed routing, so decap cells, whose shapes can
# break spacing to the wires, are left out.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
