source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$::env(DESIGN)/setup.tcl

# Extraction rewrites the routed nets that it measures and drops their patch shapes, after which the detailed
# router fails its connectivity check on nets that nothing else touched. It runs in a session of its own that
# saves no database.
read_db $build_dir/$::env(STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/$::env(STAGE).spef
