proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# final views by level
set databases [dict create \
    tdi_slice [setting SLICE_DB build/tdi_slice/6_final.odb] \
    dose_corrector [setting CORRECTOR_DB build/dose_corrector/6_final.odb] \
    tdi_feeder [setting TOP_DB build/tdi_feeder/7_final.odb]]
set netlist_of [dict create \
    tdi_slice [setting SLICE_NETLIST build/tdi_slice/6_final.v] \
    dose_corrector [setting CORRECTOR_NETLIST build/dose_corrector/6_final.v] \
    tdi_feeder [setting TOP_NETLIST build/tdi_feeder/7_final.v]]

# items and figures
set failures 0
set figures {}

# Each check sets name_width, the column its item names are padded to.
proc report_item {passed name detail} {
    if {!$passed} {
        incr ::failures
    }
    puts [format "%s  %-*s %s" [expr {$passed ? "PASS" : "FAIL"}] $::name_width $name $detail]
}

proc finish_check {name} {
    set file [open build/checks/$name.txt w]
    puts $file [join $::figures \n]
    close $file
    puts "$name: [expr {$::failures ? "FAIL, $::failures item(s)" : "PASS"}]"
    exit [expr {$::failures ? 1 : 0}]
}

# text files
proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path.[pid] w]
    puts -nonewline $file $text
    close $file
    file rename -force $path.[pid] $path
}

# netlist tracing
proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}
