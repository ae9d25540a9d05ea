# The kit's models carry the R suffix only. Icarus stops at some of their
# specify blocks, which it would ignore anyway, so they are cut, and the
# delayed copies of the inputs that $setuphold would drive become the
# inputs themselves.
file mkdir $models
set model_files {}
foreach source [glob $platform/verilog/stdcell/asap7sc7p5t_*.v] {
    set text [read_text $source]
    regsub -all {\mspecify\M.*?\mendspecify\M} $text {} text
    set lines {}
    set inputs {}
    foreach line [split $text \n] {
        lappend lines $line
        if {[regexp {^\s*module\M} $line]} {
            set inputs {}
        } elseif {[regexp {^\s*input\s+([^;]+);} $line -> names]} {
            lappend inputs {*}[split [string map {" " "" "\t" ""} $names] ,]
        } elseif {[regexp {^\s*wire\s+([^;]+);} $line -> names]} {
            foreach name [split [string map {" " "" "\t" ""} $names] ,] {
                if {[regexp {^delayed_(\w+)$} $name -> input] && $input in $inputs} {
                    lappend lines "\tassign $name = $input;"
                }
            }
        }
    }
    set text [join $lines \n]
    foreach vt {L SL} {
        set target $models/[file rootname [file tail $source]]_$vt.v
        write_text $target [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$vt]
        lappend model_files $target
    }
}
