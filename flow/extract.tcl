# ------------------------------------------------------------------
# extract.tcl  Parasitics of the final layout for one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $backend_threads

set corner $::env(CORNER)

# The final database unless a stage names another
set database $build_dir/final/$design_name.odb
set spef     $build_dir/final/${design_name}_$corner.spef
if {[info exists ::env(EXTRACT_DB)]} {
    set database $::env(EXTRACT_DB)
    set spef     $::env(EXTRACT_SPEF)
}

read_db $database

# The kit has one extraction rule set, so every corner takes model 0
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/$extraction_rules
file delete $spef
write_spef $spef
if {![file exists $spef]} {
    error "extract: no parasitics written for $corner"
}
