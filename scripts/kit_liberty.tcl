# The kit's standard-cell libraries of one process corner (SS, FF), both
# threshold flavours that the flow uses, and the named memory macros. With
# a folder, the sequential libraries are read from clock-gate copies there.
proc read_kit_liberty {platform process memories {gate_folder ""}} {
    foreach vt {L SL} {
        set sequential $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
        if {$gate_folder ne ""} {
            set sequential [clock_gate_copy $sequential $gate_folder]
        }
        read_liberty $sequential
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_211120.lib.gz
        }
    }
    foreach memory $memories {
        read_liberty $platform/lib/NLDM/$memory.lib
    }
}

# OpenSTA disables a clock gate's CLK to GCLK arc, whose condition is
# (ENA) + (!ENA * SE), once SE is held at 1, and the registers behind the
# gate then go untimed in shift. The copy drops that condition from the
# arc, as sign-off does when it reads the kit, and is written beside the
# other sessions' copies under a name of its own first.
proc clock_gate_copy {source folder} {
    set file [open $source]
    set text [read $file]
    close $file
    set pattern {(timing_type : combinational_fall;[ \t]*\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*\n}
    set gates [regexp -all {cell \(ICG\w+\)} $text]
    set count [regsub -all $pattern $text {\1} text]
    if {!$gates || $count != $gates} {
        error "$source: $count clock-gate conditions for $gates clock gates"
    }
    file mkdir $folder
    set target $folder/[file tail $source]
    set file [open $target.[pid] w]
    puts -nonewline $file $text
    close $file
    file rename -force $target.[pid] $target
    return $target
}
