# Usage: GOOD=build/dose_corrector/3_place.odb BAD=build/checks/bad/hold_margin.odb
#        openroad -exit -no_init -threads 4 tests/cases/hold_buffers_margin.tcl
# Hold repair against an 80 ps margin fills the corrector with hold buffers
# at its SRAM inputs, ports and scan chains. The repair stops at its buffer
# limit, which still leaves far more than the check allows.

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {L SL} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_FF_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_211120.lib.gz
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(GOOD)
read_sdc constraints/dose_corrector.shift.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* ICG*}

catch {repair_timing -hold -hold_margin 80 -max_buffer_percent 100}
file mkdir [file dirname $::env(BAD)]
write_db $::env(BAD)
