# Usage: [VIEWS="rtl netlist"] [RTL_DIR=rtl] [SLICE_NETLIST=...] [CORRECTOR_NETLIST=...] [TOP_NETLIST=...]
#        tclsh scripts/reset_xstate.tcl

source scripts/check_common.tcl

set out build/checks/reset_xstate
file mkdir $out
set views [setting VIEWS "rtl netlist"]
set rtl [setting RTL_DIR rtl]
set netlists [dict values $netlist_of]
set platform $::env(FLOW_HOME)/platforms/asap7
set controls {link_ready arr_valid pready pslverr}
set name_width 20

# cell models
set models $out/models
source scripts/kit_models.tcl

foreach view $views {
    switch -- $view {
        rtl {
            set sources [list -I $rtl -y $rtl -y sim -Y .v scripts/reset_xstate.v {*}$model_files]
        }
        netlist {
            set missing {}
            foreach netlist $netlists {
                if {![file readable $netlist]} {
                    lappend missing $netlist
                }
            }
            if {[llength $missing]} {
                report_item 0 "$view" "can't read [join $missing {, }]"
                continue
            }
            # taps, fill and decaps have no model and no signal pin
            set physical {}
            foreach netlist $netlists {
                foreach {- master} [regexp -all -inline -line {^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s} [read_text $netlist]] {
                    if {$master ni $physical} {
                        lappend physical $master
                    }
                }
            }
            write_text $out/physical_cells.v [join [lmap master $physical {string cat "module $master;\nendmodule\n"}] ""]
            set sources [list scripts/reset_xstate.v {*}$model_files $out/physical_cells.v \
                sim/fakeram7_64x256.v sim/fakeregfile_32x46.v {*}$netlists]
        }
        default {
            report_item 0 $view "no such view"
            continue
        }
    }

    if {[catch {exec iverilog -g2005 -o $out/$view.vvp -s reset_xstate_bench {*}$sources >& $out/$view.compile.log}]} {
        report_item 0 $view "iverilog failed, see $out/$view.compile.log"
        continue
    }
    set started [clock seconds]
    if {[catch {exec timeout 900 vvp -n $out/$view.vvp >& $out/$view.log}]} {
        report_item 0 $view "vvp failed or timed out, see $out/$view.log"
        continue
    }
    puts "$view: simulated in [expr {[clock seconds] - $started}] s"

    set found {}
    foreach line [split [read_text $out/$view.log] \n] {
        if {[regexp {^CONTROL (\w+) (\d+) samples (\d+) unknown$} $line -> name samples unknown]} {
            lappend found $name
            report_item [expr {$samples > 0 && $unknown == 0}] "$view $name" "$unknown of $samples samples unknown"
        } elseif {[regexp {^OTHER (\w+) (\d+) of (\d+) bits unknown$} $line -> name unknown width]} {
            puts "      [format %-20s "$view $name"] $unknown of $width bits unknown after reset"
        }
    }
    foreach name $controls {
        if {$name ni $found} {
            report_item 0 "$view $name" "not reported in $out/$view.log"
        }
    }
}

lappend figures "reset_xstate_failed_items  $failures"
finish_check reset_xstate
