proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# slices in a row under the port band, slice 0 at the west end
set slices [instances_of tdi_slice]
if {[llength $slices] != 4} {
    error "expected 4 slices, found [llength $slices]"
}
lassign [master_size tdi_slice] slice_width slice_height
set row_width [expr {4 * $slice_width + 3 * $partition_channel}]
set slice_x [expr {$core_margin + ($core_width - $row_width) / 2}]
set slice_y [expr {$core_margin + $core_height - $port_band - $slice_height}]
foreach slice $slices {
    place_macro -macro_name $slice -location [list $slice_x $slice_y] -orientation R0
    set slice_x [expr {$slice_x + $slice_width + $partition_channel}]
}

# corrector under the channel between slices 1 and 2
set corrector [instances_of dose_corrector]
lassign [master_size dose_corrector] corrector_width corrector_height
set middle_channel [expr {$core_margin + $core_width / 2}]
set corrector_x [expr {$middle_channel - $corrector_width / 2}]
set corrector_y [expr {$slice_y - $corrector_gap - $corrector_height}]
place_macro -macro_name $corrector -location [list $corrector_x $corrector_y] -orientation R0

# row FIFO west of the corrector, above the link registers, pins east
# toward the row reader and gearbox
set fifo_index 0
foreach fifo [instances_of fakeregfile_32x46] {
    set x [expr {$fifo_x + $fifo_index * $fifo_pitch}]
    place_macro -macro_name $fifo -location [list $x $fifo_y] -orientation MY
    incr fifo_index
}
if {$fifo_index != 6} {
    error "expected 6 FIFO macros, found $fifo_index"
}
