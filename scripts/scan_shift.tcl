# Usage: LEVEL=tdi_slice [SLICE_NETLIST=...] [CORRECTOR_NETLIST=...] [TOP_NETLIST=...]
#        openroad -exit -no_init -threads 4 scripts/scan_shift.tcl

source scripts/check_common.tcl

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set out build/checks/scan_shift/$level
file mkdir $out
set name_width 24

proc finish {} {
    global level failures figures out
    set file [open build/checks/scan_shift_$level.txt w]
    foreach line $figures {
        puts $file $line
    }
    close $file
    puts "scan_shift $level: [expr {$failures ? "FAIL, $failures item(s)" : "PASS"}]"
    exit [expr {$failures ? 1 : 0}]
}

# netlists
set levels_read [dict create \
    tdi_slice {tdi_slice} \
    dose_corrector {dose_corrector} \
    tdi_feeder {tdi_slice dose_corrector tdi_feeder}]
if {![dict exists $levels_read $level]} {
    report_item 0 netlist "no level $level"
    finish
}
set netlists {}
foreach part [dict get $levels_read $level] {
    set netlist [dict get $netlist_of $part]
    if {![file readable $netlist]} {
        report_item 0 netlist "can't read $netlist"
        finish
    }
    lappend netlists [file normalize $netlist]
}

# Linking the top flattens the partitions, so their chains are traced through.
suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_32x46.lef
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $level
set block [ord::get_db_block]

# Chain ends reached from a net through buffers and inverters, each as
# {kind object inverted}: a scan input pin or a scan output port.
proc chain_ends {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $inverted]
            }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend queue [list [output_net $inst] $inverted]
            } elseif {[regexp {^INV} $master]} {
                lappend queue [list [output_net $inst] [expr {!$inverted}]]
            } elseif {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inverted]
            }
        }
    }
    return $found
}

proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set chain_indices {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend chain_indices $index
    }
}
set chain_indices [lsort -integer $chain_indices]
if {![llength $chain_indices]} {
    report_item 0 chains "no scan_in port"
    finish
}

set chained [dict create]
set chains {}
set broken_chains 0
set clock_ports {}
foreach index $chain_indices {
    set length 0
    set inversions 0
    set problem ""
    set clock ""
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
        set ends [chain_ends $net]
        if {[llength $ends] != 1} {
            set names [lmap end $ends {[lindex $end 1] getName}]
            set problem "stage $length reaches [llength $ends] chain inputs: [lrange $names 0 3]"
            break
        }
        lassign [lindex $ends 0] kind object inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$index\]"} {
                set problem "ends at [$object getName]"
            }
            break
        }
        set name [$object getName]
        if {[dict exists $chained $name]} {
            set problem "$name is reached twice"
            break
        }
        dict set chained $name $index
        incr length
        # every SDFH stage inverts, since the cell has only QN
        incr inversions
        set flop_clock [clock_port $object]
        if {$clock eq ""} {
            set clock $flop_clock
        } elseif {$flop_clock ne $clock} {
            set problem "$name is clocked from $flop_clock, the chain from $clock"
            break
        }
        set net [[$object findITerm QN] getNet]
    }
    if {$problem eq "" && $clock eq ""} {
        set problem "no flop or no clock port found"
    }
    if {$problem ne ""} {
        report_item 0 "chain $index" "broken: $problem"
        incr broken_chains
        continue
    }
    if {$clock ni $clock_ports} {
        lappend clock_ports $clock
    }
    lappend chains [list $index $length [expr {$inversions % 2}] $clock]
}

# A spare flop (spare_*) stays off the chains with D, SI and SE on tie
# cells, so that its name cannot hide a functional flop left unchained.
proc tied {inst} {
    foreach pin {D SI SE} {
        set driver ""
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [[[$term getInst] getMaster] getName]
                }
            }
        }
        if {![string match TIE* $driver]} {
            return 0
        }
    }
    return 1
}

set unchained {}
set spares 0
set spare_faults {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match spare_* [lindex [split $name /] end]]} {
        if {[dict exists $chained $name]} {
            lappend spare_faults "$name on chain [dict get $chained $name]"
        } elseif {![tied $inst]} {
            lappend spare_faults "$name has an input off its tie"
        } else {
            incr spares
        }
        continue
    }
    if {![dict exists $chained $name]} {
        lappend unchained $name
    }
}
report_item [expr {[llength $unchained] == 0}] "scan flops on chains" \
    "[dict size $chained] on [llength $chain_indices] chains, [llength $unchained] left out [lrange $unchained 0 2]"
report_item [expr {[llength $spare_faults] == 0}] "spare flops" \
    "$spares off the chains with inputs tied, [llength $spare_faults] faults [lrange $spare_faults 0 2]"
if {![llength $chains]} {
    lappend figures "scan_shift_failed_chains_$level  $broken_chains of [llength $chain_indices]"
    finish
}

# cell models
set models build/checks/models
source scripts/kit_models.tcl

# taps, fill and decaps have no model and no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals && ![$master isBlock]} {
            append physical "module [$master getName];\nendmodule\n"
        }
    }
}
write_text $out/physical_cells.v $physical
lappend model_files $out/physical_cells.v sim/fakeram7_64x256.v sim/fakeregfile_32x46.v

# bench
set longest [tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 1}]]
set margin 100
set cycles [expr {$longest + $margin}]
set width [expr {[lindex $chain_indices end] + 1}]

set buses [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set buses $name [list [$bterm getIoType] \
        [expr {[dict exists $buses $name] ? max($bit, [lindex [dict get $buses $name] 1]) : $bit}]]
}
set connections {}
dict for {name entry} $buses {
    lassign $entry direction top_bit
    set bits [expr {$top_bit + 1}]
    if {$direction eq "OUTPUT"} {
        set value [expr {$name eq "scan_out" ? "scan_out" : ""}]
    } elseif {$name in $clock_ports} {
        set value clock
    } elseif {$name eq "scan_in"} {
        set value scan_in
    } elseif {$name in {scan_en scan_mode rst_n link_rst_n presetn}} {
        set value "{[expr {max($bits, 1)}]{1'b1}}"
    } else {
        set value "{[expr {max($bits, 1)}]{1'b0}}"
    }
    lappend connections "        .$name ($value)"
}
set port_list [join $connections ",\n"]

set setup ""
foreach chain $chains {
    lassign $chain index length flip
    append setup "        length\[$index\] = $length;\n        flip\[$index\] = $flip;\n        used\[$index\] = 1;\n"
}

write_text $out/bench.v [subst -nocommands {`timescale 1ns/1ps

module scan_shift_bench;

    localparam WIDTH = $width;
    localparam CYCLES = $cycles;

    reg clock = 1'b0;
    reg [WIDTH-1:0] scan_in = {WIDTH{1'b0}};
    wire [WIDTH-1:0] scan_out;
    reg stream [0:WIDTH*CYCLES-1];
    integer length [0:WIDTH-1];
    integer flip [0:WIDTH-1];
    integer used [0:WIDTH-1];
    integer checked [0:WIDTH-1];
    integer errors [0:WIDTH-1];
    integer first_error [0:WIDTH-1];
    integer chain;
    integer cycle;
    integer seed;
    reg expected;

    $level dut (
$port_list
    );

    always #5 clock = ~clock;

    initial begin
        seed = 7;
        for (chain = 0; chain < WIDTH; chain = chain + 1) begin
            used[chain] = 0;
            checked[chain] = 0;
            errors[chain] = 0;
            first_error[chain] = -1;
            for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
                stream[chain * CYCLES + cycle] = \$random(seed);
        end
$setup
        // bit k enters at rising edge k + 1 and leaves the last stage length edges later
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < WIDTH; chain = chain + 1)
                scan_in[chain] = stream[chain * CYCLES + cycle];
            @(posedge clock);
            #1;
            for (chain = 0; chain < WIDTH; chain = chain + 1) begin
                if (used[chain] && cycle + 1 >= length[chain]) begin
                    expected = stream[chain * CYCLES + cycle + 1 - length[chain]] ^ flip[chain];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] == 0)
                            first_error[chain] = cycle + 1;
                        errors[chain] = errors[chain] + 1;
                    end
                end
            end
        end
        for (chain = 0; chain < WIDTH; chain = chain + 1)
            if (used[chain])
                \$display("CHAIN %0d length %0d checked %0d errors %0d first_error %0d",
                    chain, length[chain], checked[chain], errors[chain], first_error[chain]);
        \$finish;
    end

endmodule
}]

# simulation
set sources [concat [list $out/bench.v] $model_files $netlists]
if {[catch {exec iverilog -o $out/bench.vvp -s scan_shift_bench {*}$sources >& $out/compile.log} message]} {
    report_item 0 simulation "iverilog failed, see $out/compile.log"
    finish
}
set started [clock seconds]
if {[catch {exec timeout 1800 vvp -n $out/bench.vvp >& $out/simulation.log} message]} {
    report_item 0 simulation "vvp failed or timed out, see $out/simulation.log"
    finish
}
set seconds [expr {[clock seconds] - $started}]
set results [dict create]
foreach line [split [read_text $out/simulation.log] \n] {
    if {[regexp {^CHAIN (\d+) length (\d+) checked (\d+) errors (\d+) first_error (-?\d+)$} $line -> index length checked errors first]} {
        dict set results $index [list $length $checked $errors $first]
    }
}

set failed_chains $broken_chains
foreach chain $chains {
    lassign $chain index length flip clock
    set wanted [expr {$cycles - $length + 1}]
    if {![dict exists $results $index]} {
        report_item 0 "chain $index" "no result in $out/simulation.log"
        incr failed_chains
        continue
    }
    lassign [dict get $results $index] simulated checked errors first
    set passed [expr {$simulated == $length && $checked == $wanted && $errors == 0}]
    if {!$passed} {
        incr failed_chains
    }
    set detail [format "%s, %d flops, %s, %d bits out of %d shifts" $clock $length \
        [expr {$flip ? "inverting" : "not inverting"}] $checked $cycles]
    if {$errors} {
        append detail ", $errors wrong from shift $first"
    }
    report_item $passed "chain $index" $detail
}
puts "simulation: $cycles shifts in $seconds s"
lappend figures "scan_shift_failed_chains_$level  $failed_chains of [llength $chain_indices]"
finish
