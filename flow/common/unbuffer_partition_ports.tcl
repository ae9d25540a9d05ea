# An output port that a partition pin drives already has the partition's
# own output buffer behind it, and a second one at the top would have to
# sit beside a north-edge port that has no rows near it. Such buffers from
# buffer_ports are taken out again.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {![string match output* [$inst getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set driver ""
    foreach term [$input_net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        }
    }
    if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} continue
    if {[llength [$input_net getITerms]] != 2 || [llength [$input_net getBTerms]]} continue

    odb::dbInst_destroy $inst
    $driver disconnect
    $driver connect $output_net
    odb::dbNet_destroy $input_net
    incr removed
}
puts "placement: $removed output buffers behind partition pins removed"
