# ------------------------------------------------------------------
# block_slacks.tcl  Worst slacks of the final netlist under one SDC
# ------------------------------------------------------------------

source flow/setup.tcl
set_thread_count $backend_threads

set corner $::env(CORNER)
set sdc    $::env(SLACK_SDC)
set output $::env(SLACK_FIGURES)
file delete $output

foreach path [list $sdc $build_dir/final/$design_name.v $build_dir/final/${design_name}_$corner.spef] {
    if {![file exists $path]} {
        puts "block_slacks: FAIL, missing $path"
        exit 1
    }
}

# ------------------------------------------------------------------
# Netlist, one corner
# ------------------------------------------------------------------

define_corners $corner
set tag [dict get {slow SS fast FF} $corner]
read_physical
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
read_verilog $build_dir/final/$design_name.v
link_design $design_name
read_spef $build_dir/final/${design_name}_$corner.spef

set ::clock_tree_built 1
read_sdc $sdc

# Loads set by the SDC are timed only once the parasitics are read again
read_spef $build_dir/final/${design_name}_$corner.spef

# ------------------------------------------------------------------
# Figures in ps
# ------------------------------------------------------------------

proc worst {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format %.3f $worst]
}

set inputs    [all_inputs -no_clocks]
set outputs   [all_outputs]
set instances [get_cells *]

set figures {}
foreach {check delay} {setup max hold min} {
    lappend figures $check           [worst $delay]
    lappend figures ${check}_inputs  [worst $delay -from $inputs]
    lappend figures ${check}_outputs [worst $delay -to $outputs]
    lappend figures ${check}_internal [worst $delay -from $instances -to $instances]
}

set file [open $output w]
foreach {name value} $figures {
    puts $file "$name $value"
}
close $file
puts "block_slacks: $corner [file tail $sdc] $figures"

report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap} -digits 3
report_checks -path_delay min -sort_by_slack -format full_clock_expanded -fields {slew cap} -digits 3
