# ------------------------------------------------------------------
# views.tcl  Liberty timing view of the block for one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $backend_threads

set corner    $::env(CORNER)
set final_dir $build_dir/final
set view_dir  $build_dir/views
file mkdir $view_dir

# One corner a session. With both loaded, the fast view takes the slow
# clock-to-output and hides hold at the top.
define_corners $corner
set tag [dict get {slow SS fast FF} $corner]

read_db $final_dir/$design_name.odb
foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_2*.lib] {
            read_liberty $lib
        }
    }
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_spef $final_dir/${design_name}_$corner.spef

# ------------------------------------------------------------------
# Constraints without driving cells
# ------------------------------------------------------------------

# write_timing_model counts an input's driving cell into every arc, the
# clock ports' too, so the view is taken from a copy of the SDC without them.
foreach path [glob constraints/*.sdc] {
    set source [open $path]
    set target [open $view_dir/[file tail $path] w]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $target $line
        }
    }
    close $source
    close $target
}

set ::clock_tree_built 1
read_sdc $view_dir/${design_name}_func.sdc

write_timing_model -library_name ${design_name}_$corner $final_dir/${design_name}_$corner.lib
