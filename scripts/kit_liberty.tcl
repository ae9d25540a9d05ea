# The kit's standard-cell libraries of one process corner (SS, FF), both
# threshold flavours that the flow uses, and the named memory macros.
proc read_kit_liberty {platform process memories} {
    foreach vt {L SL} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_211120.lib.gz
        }
    }
    foreach memory $memories {
        read_liberty $platform/lib/NLDM/$memory.lib
    }
}
