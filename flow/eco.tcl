# ------------------------------------------------------------------
# eco.tcl  Routed-database repair of timing and router markers
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $backend_threads

read_stage $build_dir/routed.odb
set ::clock_tree_built 1
read_constraints func

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Parasitics come from sessions of their own on the routed database, since
# extraction here would drop the router's patches on untouched nets.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco/routed_$corner.spef
}

set file [open $report_dir/eco_summary.rpt w]
puts $file "before   setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $file

# ------------------------------------------------------------------
# Starting state
# ------------------------------------------------------------------

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

set start [cell_state]

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -start_incremental

# The parasitics are the ones sign-off extracts, so repair keeps no margin
# and a block that already meets timing is left as routed
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.0

# Only new and resized cells move, so the rest keep their wires
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------

set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $start $name] && [dict get $start $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

# Nets named by the router's remaining markers
set marker_nets 0
if {[file exists $report_dir/route_drc.rpt]} {
    set report [open $report_dir/route_drc.rpt]
    foreach line [split [read $report] \n] {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {![dict exists $touched $name]} {
                incr marker_nets
            }
            dict set touched $name $net
        }
    }
    close $report
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new, moved or resized, [dict size $touched] nets to route again ($marker_nets from router markers)"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# On a routed block the router can stop with DRT-1231 on pins of untouched
# nets next to a new cell. Those nets lose their wires too and the router
# runs again.
proc route_again {report_dir route_iterations} {
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        set log $report_dir/eco_route_$attempt.log
        log_begin $log
        set failed [catch {
            detailed_route \
                -droute_end_iter $route_iterations \
                -output_drc $report_dir/eco_drc.rpt \
                -verbose 1
        } message]
        log_end
        if {!$failed} {
            return
        }
        set file [open $log]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
        close $file
        if {![llength $pins]} {
            error "eco: detailed route failed: $message"
        }
        foreach {- pin} $pins {
            regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
            set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "eco: $pin had no access point, [$net getName] is routed again"
        }
    }
    error "eco: detailed route still failing after $attempt attempts"
}

set markers 0
if {[dict size $touched] > 0} {
    route_again $report_dir $route_iterations
    set report [open $report_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
set antenna_nets [check_antennas -report_file $report_dir/eco_antenna.rpt]

set file [open $report_dir/eco_summary.rpt a]
puts $file "cells changed          $changed"
puts $file "nets routed again      [dict size $touched]"
puts $file "router violations      $markers"
puts $file "antenna nets           $antenna_nets"
close $file
puts [exec cat $report_dir/eco_summary.rpt]

save_stage eco
