# clock tree
set clock_estimate_layer M5
set clock_routing_layers M4-M6
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 30
set clock_buffer_distance 40

# longest side of a leaf's registers, in um, and the buffer of a split leaf
set clock_leaf_span 20
set clock_leaf_buffer BUFx6f_ASAP7_75t_L

# Taps: the delay of a tap buffer per um of wire to its sink, ps of error
# traded for one um of wire, the weight of a late tap against an early
# one, and the delay stages that then make up an early tap, up to a
# tolerance in ps
set tap_wire_delay 0.25
set tap_distance_weight 0.05
set tap_late_weight 3.0
set tap_pad_limit 8
set tap_tolerance 8

# A tap wire longer than this, in um, gets a repeater every
# tap_repeat_spacing um, on a path that keeps feed_clearance um from
# partitions and macros. The partitions' longest tap wires, to memory
# clock pins, ran 106 um (run 24) and met the slew limit.
set tap_repeat_length 150
set tap_repeat_spacing 80
set feed_clearance 4.0

# SRAM clock pins lead the mean of the registers that launch their inputs
# by this much at the slow corner, in ps, about 24 ps at the fast corner.
# The macro's 50 ps hold time does not shrink there, but on the routed
# slice with a 65 ps lead the SRAM inputs kept a fast-corner hold slack of
# 13 ps at the least and 28 ps at the tenth percentile, so a 25 ps smaller
# lead leaves few of them short.
set sram_tap_lead 40

# lead of the capture registers of ports timed against the clock pin, in
# ps at the slow corner; the top sets its own
set capture_tap_lead 0

# The registers of this clock are balanced after the tree is built, with
# delay stages of this buffer in front of early leaves, gates and taps,
# and lagging gates fed from earlier taps.
set balanced_clock clk
set gate_delay_buffer BUFx4_ASAP7_75t_L

# delay of one such stage at the slow corner, by which the routed layout's
# taps and, at the top, its feeds are trimmed
set clock_stage_delay 22

# buffer of a tap, used twice, and the delay of the pair with no wire
set tap_buffer BUFx12f_ASAP7_75t_L
set tap_delay 45

# timing repair margins, in ps
set setup_margin 5
set hold_margin 8

# Sign-off read the routed corrector's fast-corner hold 7 ps worse than the
# flow's extraction, so the routed database is repaired to a wider margin.
set eco_hold_margin 12

# delay cells for the endpoints that repair leaves, largest first, and
# the setup slack in ps that such an endpoint keeps with its cell
set eco_delay_cells {HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
set eco_setup_margin 15

# A pass in another mode than func leaves to repair only the endpoints with
# at least this much func setup slack at SS, in ps, since repair may put
# three HB4 cells (about 240 ps at SS) on a path. The others get delay
# cells one at a time, the smallest that restores the hold margin within
# their func slack less the setup margin.
set eco_guarded_slack 300
set eco_guarded_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing and fill
# Capacity held back from the global router on each layer. The slice's
# detailed router left 9,929 markers after its first pass at a flat 0.25,
# most of them on M2 and M3, while M6 carried 4% of the demand, so the
# lower layers keep more in reserve for pin access.
set routing_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15}

# Fill goes in after detailed routing, so decap cells, whose shapes can
# break spacing to the wires, are left out.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
