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
