# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top cells: rails, then straps on M5 and M6 between the blocks. The M2
# rails are one cut wide, so M5 comes every 2.7 um to keep the rail run short
# beside the FIFO macros, whose current already lifts the grid there.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M6 and M8 are both horizontal, so a stack from M6 to M9 must find a gap
# in M8, and none is left where an M8 strap of the other net lies over an
# M6 strap (PDN-0179). Narrow upright M7 straps join the two instead. Each
# lies under every second M9 strap of its own net, on tracks that the
# M8 to M9 stacks take anyway.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 12.8 -offset 2.0 \
    -starts_with GROUND

# mesh: horizontal M8 and upright M9 at the kit's maximum width of 2 um,
# one pair of straps every 6.4 um
set mesh_width 2.0
set mesh_pitch 6.4
set mesh_offset 1.8
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.2 -pitch $mesh_pitch \
    -offset $mesh_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.2 -pitch $mesh_pitch \
    -offset $mesh_offset -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches keep the arrays inside the kit's via spacing: V6 and V7 need
# 45 nm between cuts and V8 57 nm, and the default arrays are denser.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The drop analysis draws a partition's whole current from the middle of
# each of its M6 pins, and a pin is too thin to carry it far. So two M7
# straps of each net cross every partition next to its middle, each under
# one of the two M9 straps of its net around the middle and moved toward it
# as far as that strap allows. They run the full height of the core like
# the straps above: M7 straps cut at a partition's edge leave the M6 straps
# of a narrow band of rows beside it with no way up (PDN-0179).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_width 0.544
set shift_limit [expr {($mesh_width - $strap_width) / 2}]
define_pdn_grid -name partition_middles -voltage_domains CORE
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {tdi_slice dose_corrector}} continue
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]

    # VSS M9 straps lie at the mesh offset, VDD ones half a pitch on
    foreach net {VSS VDD} first [list $mesh_offset [expr {$mesh_offset + $mesh_pitch / 2}]] {
        set below [expr {$core_x + $first + $mesh_pitch * floor(($middle - $core_x - $first) / $mesh_pitch)}]
        foreach m9 [list $below [expr {$below + $mesh_pitch}]] {
            set shift [expr {max(-$shift_limit, min($shift_limit, $middle - $m9))}]
            add_pdn_stripe -grid partition_middles -layer M7 -width $strap_width -nets $net \
                -pitch $core_width -offset [format %.3f [expr {$m9 + $shift - $core_x}]] \
                -number_of_straps 1
        }
    }
}
add_pdn_connect -grid partition_middles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition_middles -layers {M7 M8} -cut_pitch 0.114

# partitions: their M6 supply pins join the M7 straps above them. This grid
# comes after the straps, or pdngen leaves out the vias onto the pins.
define_pdn_grid -name partitions -macro -cells {tdi_slice dose_corrector} \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# FIFO macros: the solver draws a macro's current from the middle of its M4
# bars, so straps of both nets on M5 and M6 cover the whole macro, with a
# pair of each centred on its middle, and two pairs of M7 straps over its
# middle climb to the M8 mesh. Without a halo the top's M7 straps beside the
# macros stay whole.
set fifo_middle [expr {[[[ord::get_db] findMaster fakeregfile_32x46] getWidth] / 2.0 / $dbu}]
define_pdn_grid -name fifo -macro -cells fakeregfile_32x46 -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_stripe -grid fifo -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 \
    -offset [expr {fmod($fifo_middle - 0.096, 0.54)}]
add_pdn_stripe -grid fifo -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 \
    -offset [expr {fmod($fifo_middle - 0.192, 2.16)}]
add_pdn_stripe -grid fifo -layer M7 -width 0.544 -spacing 0.656 -pitch 2.4 \
    -offset [expr {$fifo_middle - 1.8}] -number_of_straps 2
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}
add_pdn_connect -grid fifo -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid fifo -layers {M7 M8} -cut_pitch 0.114

pdngen
