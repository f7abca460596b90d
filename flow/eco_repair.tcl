# ------------------------------------------------------------------
# eco_repair.tcl  One timing repair of the ECO stage, one corner a session
# ------------------------------------------------------------------

# Sign-off times one corner a session, and the port delays of the SDC count
# from the register nearest that corner's mean clock arrival
# (at_mean_arrival). With both corners loaded, the SDC would take one
# register for both, so each repair runs with its own corner alone:
#   ECO_STEP=slow        repair_design, setup and hold at SS
#   ECO_STEP=fast        hold at FF
#   ECO_STEP=slow_check  setup at SS again, after the FF hold buffers
# A session reads the routed database, replays the hand-made change list and
# the change lists of the steps before it (ECO_REPLAY), repairs, and writes
# what it changed as a change list of its own (ECO_CHANGES) and its figures
# (ECO_FIGURES, ECO_SUMMARY). No session legalizes or routes: the routing
# session (eco.tcl) replays every list on the routed database.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $backend_threads

set step    $::env(ECO_STEP)
set corner  [dict get {slow slow fast fast slow_check slow} $step]
set tag     [dict get {slow SS fast FF} $corner]
set eco_dir $build_dir/eco

# ------------------------------------------------------------------
# Routed database, one corner
# ------------------------------------------------------------------

define_corners $corner
read_db $build_dir/routed.odb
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
set_dont_use $dont_use_cells
setup_parasitics

# Parasitics come from a session of their own on the routed database, since
# extraction here would drop the router's patches on untouched nets. The
# SPEF is read again after the SDC, whose loads are timed only then.
read_spef $eco_dir/routed_$corner.spef
set ::clock_tree_built 1
read_constraints func
read_spef $eco_dir/routed_$corner.spef

# The register that the SDC took for each clock's port delays
set references [lsort [array names ::clock_arrival::chosen]]

set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -start_incremental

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

# The figures of scripts/block_slacks.tcl, on this session's netlist
proc figures {} {
    set inputs    [all_inputs -no_clocks]
    set outputs   [all_outputs]
    set instances [get_cells *]
    set figures {}
    foreach {check delay} {setup max hold min} {
        lappend figures $check            [worst $delay]
        lappend figures ${check}_inputs   [worst $delay -from $inputs]
        lappend figures ${check}_outputs  [worst $delay -to $outputs]
        lappend figures ${check}_internal [worst $delay -from $instances -to $instances]
    }
    return $figures
}

proc write_figures {figures path} {
    set file [open $path w]
    foreach {name value} $figures {
        puts $file "$name $value"
    }
    close $file
}

set routed [figures]
write_figures $routed $eco_dir/figures_${step}_routed.txt

# ------------------------------------------------------------------
# Changes so far
# ------------------------------------------------------------------

set replayed 0
foreach path [concat $eco_change_list $::env(ECO_REPLAY)] {
    incr replayed [apply_changes $path]
}
global_connect
set before [figures]
set start [netlist_state]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The parasitics are the ones sign-off extracts; changed nets are estimated.
# Hold keeps the margin that flat timing at the parent takes from the block.
switch -- $step {
    slow {
        repair_design
        repair_timing -setup -setup_margin $eco_setup_margin
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    fast {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    slow_check {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
}
global_connect
set after [figures]
set changed [write_changes $start $::env(ECO_CHANGES) "ECO step $step at $tag, after [llength $::env(ECO_REPLAY)] earlier lists"]
write_figures $after $::env(ECO_FIGURES)

set summary [open $::env(ECO_SUMMARY) w]
puts $summary "step $step, corner $tag, $replayed changes replayed, $changed cells added, resized, moved or removed"
puts $summary "port reference registers: [join [lmap key $references {lindex [split $key ,] 1}] {, }]"
puts $summary [format "%-17s %10s %10s %10s" figure routed before after]
foreach {name value} $routed {
    puts $summary [format "%-17s %10s %10s %10s" $name $value [dict get $before $name] [dict get $after $name]]
}
close $summary
puts [exec cat $::env(ECO_SUMMARY)]
