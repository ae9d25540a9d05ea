# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top cells: rails on M1 and M2, straps on M5 and M6 between the blocks,
# and upright M9 straps over everything, with the pins on M9. Horizontal
# M8 straps as well left M6 bands that pdngen could not join (PDN-0179),
# so M8 carries only the stacks from M6 to M9.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 20.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stacks from M6 to M9 pass V6 and V7, whose default arrays break the
# kit's cut spacing, and V8 needs 0.114 um, so every stack uses that pitch.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114

# partitions: their M6 supply pins are crossed by the M9 straps
define_pdn_grid -name partitions -macro -cells {tdi_slice dose_corrector} \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.114

# FIFO macros: M5 straps cross their M4 supply bars
define_pdn_grid -name fifo -macro -cells fakeregfile_32x46 -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid fifo -layers {M4 M5}

pdngen
