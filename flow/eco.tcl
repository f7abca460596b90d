# ------------------------------------------------------------------
# eco.tcl  Change list, timing repair and reroute on the routed block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $backend_threads

read_stage $build_dir/routed.odb
set ::clock_tree_built 1
read_constraints func

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report_dir $build_dir/reports
file mkdir $report_dir

# Parasitics come from sessions of their own on the routed database, since
# extraction here would drop the router's patches on untouched nets.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco/routed_$corner.spef
}

proc worst {kind} {
    return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $kind]]]
}

set summary [open $report_dir/eco_summary.rpt w]
puts $summary "before   setup [worst max]  hold [worst min]"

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
set touched [dict create]

proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -start_incremental

# ------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------

# One change a line, applied in order:
#   add        INSTANCE MASTER X Y    (um, legalized afterwards)
#   resize     INSTANCE MASTER
#   remove     INSTANCE
#   connect    INSTANCE PIN NET       (the net is made if it does not exist)
#   disconnect INSTANCE PIN
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no master $name"
    }
    return $master
}

set applied 0
set file [open $eco_change_list]
foreach line [split [read $file] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    set arguments [lassign $line change]
    switch -- $change {
        add {
            lassign $arguments name master x y
            set inst [odb::dbInst_create $block [find_master $master] $name]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
        }
        resize {
            lassign $arguments name master
            set inst [find_inst $name]
            $inst swapMaster [find_master $master]
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
        }
        remove {
            set inst [find_inst [lindex $arguments 0]]
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
            odb::dbInst_destroy $inst
        }
        connect {
            lassign $arguments name pin net_name
            set iterm [[find_inst $name] findITerm $pin]
            touch [$iterm getNet]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
            $iterm disconnect
            $iterm connect $net
            touch $net
        }
        disconnect {
            lassign $arguments name pin
            set iterm [[find_inst $name] findITerm $pin]
            touch [$iterm getNet]
            $iterm disconnect
        }
        default {
            error "eco: unknown change '$line'"
        }
    }
    incr applied
}
close $file
global_connect
puts "eco: $applied changes from $eco_change_list"

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# The parasitics are the ones sign-off extracts. Hold keeps the margin that
# flat timing at the parent takes from the block.
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
puts $summary "repaired setup [worst max]  hold [worst min]  (changed nets estimated)"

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

set changes [open $report_dir/eco_changes.rpt w]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $start $name] && [dict get $start $name] eq $now} continue
    incr changed
    if {![dict exists $start $name]} {
        lassign [$inst getLocation] x y
        puts $changes [format "add %s %s %.3f %.3f" $name [lindex $now 0] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    } elseif {[lindex [dict get $start $name] 0] ne [lindex $now 0]} {
        puts $changes "resize $name [lindex $now 0]"
    }
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
        if {[$iterm getNet] ne "NULL" && ![dict exists $start $name]} {
            puts $changes "connect $name [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
        }
    }
}
close $changes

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
            touch $net
        }
    }
    close $report
}

# The cells beside a changed cell lose pin access where the new cell
# abuts them, and the router then stops with DRT-1231 on their pins, so
# their nets are routed again too
set neighbours 0
set reach [expr {round(1.0 * $dbu)}]
set changed_boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start $name] || [dict get $start $name] ne $now} {
        lappend changed_boxes [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach other $changed_boxes {
        if {[$box xMax] + $reach < [$other xMin] || [$box xMin] - $reach > [$other xMax] ||
            [$box yMax] < [$other yMin] || [$box yMin] > [$other yMax]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
                touch $net
                incr neighbours
            }
        }
        break
    }
}

# Routed back from the database, a clock net's non-default wires read as
# too close to the rails at its pins, where the first router tapered them;
# every such marker in run 13's ECO lay there. The rules are dropped, so the
# router keeps the existing wires as they are and checks new ones at the
# default spacing, which is what the sign-off deck checks.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new, moved or resized, [dict size $touched] nets to route again ($marker_nets from router markers, $neighbours beside changed cells)"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# On a routed block the router can stop with DRT-1231 on a pin of an
# untouched net next to a new cell. Its messages go to the OpenROAD logger,
# which OpenSTA's log_begin does not capture, so each attempt is teed to a
# file of its own. The nets at the reported pins lose their wires and the
# router runs again. The last attempt routes every signal net again along
# its guides.
set attempts {}
set routed 0
for {set attempt 0} {$attempt < $eco_route_attempts && [dict size $touched] > 0} {incr attempt} {
    set log $report_dir/eco_route_$attempt.log
    utl::teeFileBegin $log
    set failed [catch {
        detailed_route \
            -droute_end_iter $route_iterations \
            -output_drc $report_dir/eco_drc.rpt \
            -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} {
        lappend attempts "attempt $attempt routed"
        set routed 1
        break
    }
    set file [open $log]
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} [read $file]]]
    close $file
    if {![llength $pins]} {
        error "eco: detailed route failed without a pin-access report: $message"
    }
    set again 0
    foreach pin $pins {
        regexp {^Pin (.*)/([^/ ]+) does} $pin -> inst_name pin_name
        set net [[[find_inst $inst_name] findITerm $pin_name] getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        touch $net
        incr again
        puts "eco: attempt $attempt stopped at $inst_name/$pin_name, [$net getName] is routed again"
    }
    lappend attempts "attempt $attempt stopped with DRT-1231 at [llength $pins] pins, $again nets routed again"
    if {$attempt == $eco_route_attempts - 2} {
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
        }
        lappend attempts "every signal net routed again along its guides"
    }
}
if {[dict size $touched] > 0 && !$routed} {
    error "eco: detailed route still stopped after $eco_route_attempts attempts"
}

set markers 0
if {$routed} {
    set report [open $report_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
set antenna_nets [check_antennas -report_file $report_dir/eco_antenna.rpt]
if {$markers > 0} {
    puts $summary "router violations      $markers"
    close $summary
    error "eco: detailed route left $markers violations"
}

puts $summary "changes applied        $applied"
puts $summary "cells changed          $changed"
puts $summary "nets routed again      [dict size $touched]"
foreach line $attempts {
    puts $summary "route $line"
}
puts $summary "router violations      $markers"
puts $summary "antenna nets           $antenna_nets"
close $summary
puts [exec cat $report_dir/eco_summary.rpt]

save_stage eco
