# Held on the globally placed database: every endpoint constrained, every
# SDC name matched, macros legal, every supply pin on the grid. Any miss
# fails the run.
source flow/common/open.tcl
read_db $build/3_gpl.odb

# a bad input from tests/cases may edit the database first
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}
set_dont_use $dont_use_cells
set failures {}

# constraints, with the warnings of read_sdc caught
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$read_error} {
    lappend failures "sdc: $message"
}
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|no valid objects|matches nothing} $line]} {
        lappend failures "sdc: $line"
    }
}
source $platform/setRC.tcl
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log
if {[string trim $setup_log] ne ""} {
    lappend failures "check_setup: [lindex [split [string trim $setup_log] \n] 0]"
}

# macros inside the core, on the grid, placed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend failures "macro: $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macro: [$first getName] overlaps [$second getName]"
        }
    }
}

# supply pins, and a grid that holds together; cells are not yet on rows
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$term getNet] eq "NULL"} {
            lappend failures "supply: [$inst getName]/[[$term getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply: $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "FAIL $failure"
    }
    puts "checks: [llength $failures] failures"
    exit 1
}
puts "checks: passed"
