# Parasitics of a routed stage for the hold ECO. Extraction drops the
# router's patches, so this session writes nothing but the SPEF.
source flow/common/open.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_route"}]
read_stage $stage.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
