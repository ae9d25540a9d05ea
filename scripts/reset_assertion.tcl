# Every flop with an asynchronous clear must reach the functional flops
# only through plain flops of its reset_sync, so that a reset asserted in
# mid-cycle reaches them at one clock edge. Run with sta:
#   NETLIST=build/tdi_feeder/1_synth.v sta -no_init -exit scripts/reset_assertion.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "tdi_feeder"}]

# cells and netlist
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*] {
    read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_verilog $::env(NETLIST)
if {![link_design $top]} {
    puts "FAIL  link  $top does not link"
    exit 1
}

set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

# combinational fanout of every asynchronously cleared flop
set cleared [get_cells -quiet -filter "ref_name =~ DFFASR*"]
if {![llength $cleared]} {
    puts "FAIL  cleared_flops  no flop with an asynchronous clear found"
    exit 1
}
set failures 0
set reached 0
foreach flop $cleared {
    set flop_name [get_full_name $flop]
    set pending [get_pins -of_objects $flop -filter "direction == output"]
    set seen [dict create]
    while {[llength $pending]} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set name [get_full_name $cell]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {[dict exists $registers $name]} {
                incr reached
                if {![regexp {reset\.(sync|hold)_stage} $name]} {
                    puts "FAIL  $flop_name reaches $name ([get_full_name $load]) without a plain stage"
                    incr failures
                }
            } else {
                lappend pending {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
            }
        }
    }
}

puts "reset_assertion: [llength $cleared] cleared flops, $reached flops reached, $failures failures"
if {$failures || !$reached} {
    puts "reset_assertion: FAIL"
    exit 1
}
puts "reset_assertion: PASS"
