source flow/common/open.tcl
source flow/common/pins.tcl

# netlist
read_verilog $build/1_synth.v
link_design $level
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros
source flow/$level/macros.tcl

# rows and taps clear of the macro halos
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# supply grid
source $pdn_script

# pins, after the grid so that they miss its straps
source flow/$level/pins.tcl

# scan flops
source flow/common/scan_swap.tcl

# Synthesis leaves one tie cell for all constant pins of a kind; each pin
# gets its own, which placement then puts beside it.
foreach {cell pin} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
}

report_design_area
write_db $build/2_floorplan.odb
