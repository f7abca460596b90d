# ------------------------------------------------------------------
# route.tcl  Global and detailed routing on M1 to M7
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $backend_threads

read_stage $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints func

set report_dir $build_dir/reports
file mkdir $report_dir

# Marker count of a router report, zero when the router wrote none
proc marker_count {path} {
    if {![file exists $path]} {
        return 0
    }
    set file [open $path]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# M8 and M9 carry the grid alone, so no signal or clock guide goes above M7
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

file delete $report_dir/route_congestion.rpt
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $report_dir/route_congestion.rpt \
    -allow_congestion \
    -verbose
set overflow [marker_count $report_dir/route_congestion.rpt]
puts "route: global route overflow in $overflow gcells"
if {$overflow > 0} {
    write_db $build_dir/route_congested.odb
    error "route: global route left $overflow congested gcells"
}

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/route_global.rpt
report_worst_slack -min -digits 1 >> $report_dir/route_global.rpt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt
set overflow [marker_count $report_dir/route_congestion.rpt]
if {$overflow > 0} {
    write_db $build_dir/route_congested.odb
    error "route: incremental global route left $overflow congested gcells"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $report_dir/route_global.rpt
report_worst_slack -min -digits 1 >> $report_dir/route_global.rpt

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The kit's LEF carries no antenna rules and the library no diode, so a
# violation here can only come from a changed LEF. Jumpers are the one
# repair available then.
set antenna_nets [check_antennas -report_file $report_dir/route_antenna.rpt]
if {$antenna_nets > 0} {
    repair_antennas -jumper_only -iterations $antenna_iterations
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# Each iteration's markers are written too, so a route that stops
# converging can be read and stopped early
detailed_route \
    -droute_end_iter $route_iterations \
    -output_drc $report_dir/route_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1
set markers [marker_count $report_dir/route_drc.rpt]
set antenna_nets [check_antennas -report_file $report_dir/route_antenna.rpt]

set file [open $report_dir/route_summary.rpt w]
puts $file "global route overflow  $overflow"
puts $file "router violations      $markers"
puts $file "antenna nets           $antenna_nets"
close $file
puts [exec cat $report_dir/route_summary.rpt]

save_stage routed
