# outline of the loaded block in um, as {x1 y1 x2 y2}
proc block_outline {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    return [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        string trimright [string trimright [format %.4f [expr {$value / $units}]] 0] .
    }]
}

proc read_view {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_view {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# write_abstract_lef -bloat_occupied_layers obstructs the bounding box of
# the block's shapes, not its die, so an edge without pins stays open by
# the width of the core margin. Every obstruction that stops short is
# widened to the outline, and one that already covers it is left as it is.
proc cover_outline {lef} {
    lassign [block_outline] x1 y1 x2 y2
    set lines {}
    set inside 0
    set rectangles 0
    set widened 0
    foreach line [split [read_view $lef] \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent left bottom right top]} {
            incr rectangles
            if {$left > $x1 || $bottom > $y1 || $right < $x2 || $top < $y2} {
                set line "$indent$x1 $y1 $x2 $y2 ;"
                incr widened
            }
        }
        lappend lines $line
    }
    if {!$rectangles} {
        error "$lef has no obstruction"
    }
    if {$widened} {
        write_view $lef [join $lines \n]
    }
    puts "cover_outline: $widened of $rectangles obstructions of $lef widened to $x1 $y1 $x2 $y2"
}

# write_timing_model gives the cell the area of its instances and leaves
# the semicolon off that line. The parent counts the model's area as the
# block's footprint, so the outline's area is written in its place.
proc mend_model_area {lib} {
    lassign [block_outline] x1 y1 x2 y2
    set area [format %.4f [expr {($x2 - $x1) * ($y2 - $y1)}]]
    set text [read_view $lib]
    set count [regsub -all -line {^(\s*area\s*:\s*)[^;\s]+\s*;?\s*$} $text "\\1$area ;" text]
    if {$count != 1} {
        error "$lib has $count area lines, not one"
    }
    write_view $lib $text
    puts "mend_model_area: $lib area $area"
}
