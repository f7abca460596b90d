# ------------------------------------------------------------------
# extract.tcl  Parasitics of the final layout for one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $backend_threads

set corner    $::env(CORNER)
set final_dir $build_dir/final

read_db $final_dir/$design_name.odb

# The kit has one extraction rule set, so every corner takes model 0
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/$extraction_rules
file delete $final_dir/${design_name}_$corner.spef
write_spef $final_dir/${design_name}_$corner.spef
if {![file exists $final_dir/${design_name}_$corner.spef]} {
    error "extract: no parasitics written for $corner"
}
