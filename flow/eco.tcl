# ------------------------------------------------------------------
# eco.tcl  Change lists replayed on the routed block, and its reroute
# ------------------------------------------------------------------

# The timing repairs run before this, one corner a session
# (flow/eco_repair.tcl). This session replays the hand-made change list and
# each repair's list on the routed database, legalizes the new and resized
# cells, and routes again the nets that the changes touch. Clock nets that
# no change connects to keep their wires exactly as routed. It reads no
# timing.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] hold_wires.tcl]
set_thread_count $backend_threads

read_stage $build_dir/routed.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report_dir $build_dir/reports
set eco_dir $build_dir/eco
file mkdir $report_dir

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

set start [cell_state]

# Cells new, moved or resized since the start
proc changed_insts {} {
    global start
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $start $name] || [dict get $start $name] ne $now} {
            lappend insts $inst
        }
    }
    return $insts
}

# Clock nets, their non-default rules and wires as the route stage left them
set clock_rules [dict create]
set clock_wires [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        set rule [$net getNonDefaultRule]
        dict set clock_rules [$net getName] [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
        dict set clock_wires [$net getName] [wire_encoding $net]
    }
}

set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -start_incremental

# ------------------------------------------------------------------
# Change lists
# ------------------------------------------------------------------

set applied 0
set lists [concat $eco_change_list $::env(ECO_REPLAY)]
foreach path $lists {
    set count [apply_changes $path]
    puts "eco: $count changes from $path"
    incr applied $count
}
global_connect

# Nets that a change connects to, before neighbours are added
set changed_nets [dict keys $touched]

# Legalization with the other cells locked
proc legalize {cells} {
    set movable [dict create]
    foreach inst $cells {
        dict set movable [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Only new and resized cells move, so the rest keep their wires
set movable {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
        lappend movable $inst
    }
}
legalize $movable
check_placement

# ------------------------------------------------------------------
# Held clock wires
# ------------------------------------------------------------------

# Clock nets that no change connects to are held through the detailed route
# (flow/hold_wires.tcl), so they keep their wires exactly as routed.
proc changed_cell_nets {} {
    set nets [dict create]
    foreach inst [changed_insts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] 1
            }
        }
    }
    return $nets
}

proc held_clock_nets {} {
    global touched
    set connected [changed_cell_nets]
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net getSigType] eq "CLOCK" && ![dict exists $touched $name] && ![dict exists $connected $name]} {
            lappend nets $net
        }
    }
    return $nets
}

# A cell that comes too close to a held wire is placed again with the sites
# around that spot blocked. The blockages stay until the route is done, so
# that no later legalization moves a cell back.
set blockages {}
set replaced [dict create]
proc place_away {conflicts} {
    global block blockages pin_clearance replaced dbu
    set cells [dict create]
    foreach conflict $conflicts {
        lassign $conflict inst box
        lassign $box x_min y_min x_max y_max
        lappend blockages [odb::dbBlockage_create $block [expr {$x_min - $pin_clearance}] \
            [expr {$y_min - $pin_clearance}] [expr {$x_max + $pin_clearance}] [expr {$y_max + $pin_clearance}]]
        dict set cells [$inst getName] $inst
        dict set replaced [$inst getName] 1
        puts [format "eco: %s is placed again, clear of a held clock wire at %.3f %.3f" [$inst getName] \
            [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}]]
    }
    legalize [dict values $cells]
    return [dict values $cells]
}

# A changed cell keeps one M1 pitch from the held shapes on its own layers,
# which covers M1 spacing (18 nm) and end-of-line keep-out (31 nm)
set pin_clearance [expr {round(0.036 * $dbu)}]
for {set round 0} {1} {incr round} {
    set conflicts [wire_conflicts [wire_boxes [held_clock_nets]] [changed_insts] $pin_clearance]
    if {![llength $conflicts]} break
    if {$round == 3} {
        error "eco: [llength $conflicts] changed cells still lie against held clock wires"
    }
    place_away $conflicts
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
# their nets are routed again too. Clock nets are not: the tree was built
# and balanced on their wires, and a change that does not connect to a
# clock net leaves its pins where they were.
set neighbours 0
set clock_neighbours 0
set reach [expr {round(1.0 * $dbu)}]
set changed_boxes [lmap inst [changed_insts] {$inst getBBox}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach other $changed_boxes {
        if {[$box xMax] + $reach < [$other xMin] || [$box xMin] - $reach > [$other xMax] ||
            [$box yMax] < [$other yMin] || [$box yMin] > [$other yMax]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
            if {[$net getSigType] eq "CLOCK"} {
                incr clock_neighbours
                continue
            }
            touch $net
            incr neighbours
        }
        break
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

set held [held_clock_nets]
set held_shapes [hold_wires $held]
puts "eco: [llength $held] clock nets held with $held_shapes shapes"

# Access points clear of held wires. Pin access takes four minutes on this
# block and the router runs it again, so it runs here once. A cell placed
# again gets its access points from the router, which may still put one
# under a held wire (see place_clear_of below).
pin_access
set conflicts [access_conflicts [changed_insts]]
for {set round 0} {[llength $conflicts]} {incr round} {
    if {$round == 3} {
        error "eco: [llength $conflicts] changed cells still lie against held clock wires"
    }
    place_away $conflicts
    set conflicts [wire_conflicts [held_boxes] [changed_insts] $pin_clearance]
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# On a routed block the router can stop with DRT-1231 on a pin of an
# untouched net next to a new cell. Its messages go to the OpenROAD logger,
# which OpenSTA's log_begin does not capture, so each attempt is teed to a
# file of its own. The nets at the reported pins lose their wires and the
# router runs again. An attempt that ends with markers is followed by one
# that routes again only the nets that the markers name. Sources are split
# at white space, not as a Tcl list, so that a net name keeps its
# backslashes.
proc nets_of_markers {report} {
    set names {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend names $name
            }
        }
    }
    close $file
    return [lsort -unique $names]
}

# Markers against held nets
proc held_markers {report} {
    global block dbu
    set boxes {}
    set held 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*violation type} $line]} {
            set held 0
        } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.+)$} $source -> name] && [$block findNet $name] ne "NULL"
                    && [is_held [$block findNet $name]]} {
                    set held 1
                }
            }
        } elseif {$held && [regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} \
                $line -> x_min y_min x_max y_max]} {
            lappend boxes [lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * $dbu)}}]
        }
    }
    close $file
    return $boxes
}

# The router cannot clear a marker against a held clock wire by moving
# that wire. A changed cell within reach of such a marker is placed again
# with the marker's area blocked, and its nets are routed again.
proc place_clear_of {boxes reason} {
    global reach
    set conflicts {}
    foreach box $boxes {
        foreach inst [changed_insts] {
            set bbox [$inst getBBox]
            if {[box_overlaps [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $box $reach]} {
                lappend conflicts [list $inst $box]
            }
        }
    }
    if {![llength $conflicts]} {
        return 0
    }
    set again 0
    foreach inst [place_away $conflicts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                incr again [reroute [$iterm getNet] "cell placed again after $reason"]
            }
        }
    }
    return $again
}

proc reroute {net reason} {
    global rerouted
    if {$net eq "NULL" || [$net isSpecial]} {
        return 0
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    touch $net
    dict lappend rerouted [$net getName] $reason
    return 1
}

set rerouted [dict create]
set attempts {}
set routed 0
set markers 0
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
        set report [open $report_dir/eco_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $report]]
        close $report
        file copy -force $report_dir/eco_drc.rpt $report_dir/eco_drc_$attempt.rpt
        if {$markers == 0} {
            lappend attempts "attempt $attempt routed"
            set routed 1
            break
        }
        set again 0
        foreach name [nets_of_markers $report_dir/eco_drc.rpt] {
            incr again [reroute [$block findNet $name] "marker in attempt $attempt"]
        }
        incr again [place_clear_of [held_markers $report_dir/eco_drc.rpt] "marker in attempt $attempt"]
        lappend attempts "attempt $attempt ended with $markers markers, $again of their nets routed again"
        puts "eco: attempt $attempt ended with $markers markers, $again nets routed again"
        if {$again == 0} {
            break
        }
        continue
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
        if {[reroute $net "DRT-1231 in attempt $attempt"]} {
            incr again
            puts "eco: attempt $attempt stopped at $inst_name/$pin_name, [$net getName] is routed again"
        }
    }
    lappend attempts "attempt $attempt stopped with DRT-1231 at [llength $pins] pins, $again nets routed again"
}

# ------------------------------------------------------------------
# Held clock wires restored
# ------------------------------------------------------------------

foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
set released [release_wires]
check_placement -verbose
set changed_wires {}
foreach net $held {
    if {[wire_encoding $net] ne [dict get $clock_wires [$net getName]]} {
        lappend changed_wires [$net getName]
    }
}

# The router also rips up and routes again nets that this stage did not
# destroy, so every net is checked for opens.
set signal_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend signal_nets $net
    }
}
set opens [open_nets $signal_nets]

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $report_dir/eco_antenna.rpt]

set summary [open $report_dir/eco_summary.rpt w]
puts $summary "Timing repairs, one corner a session (flow/eco_repair.tcl)"
foreach step $::env(ECO_STEPS) {
    puts $summary ""
    puts $summary [exec cat $eco_dir/summary_$step.txt]
}
puts $summary ""
puts $summary "Routing session (flow/eco.tcl)"
puts $summary "changes applied        $applied from [llength $lists] lists"
puts $summary "cells changed          $changed"
puts $summary "nets routed again      [dict size $touched] ($neighbours beside changed cells, $marker_nets from the route stage's markers)"
proc rule_name {net} {
    set rule [$net getNonDefaultRule]
    return [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
}
set clock_routed {}
foreach name [lsort [dict keys $touched]] {
    if {[dict exists $clock_rules $name]} {
        lappend clock_routed $name
    }
}
puts $summary "clock nets routed again [llength $clock_routed] of [dict size $clock_rules] (clock pins beside changed cells left alone: $clock_neighbours)"
foreach name $clock_routed {
    if {[dict exists $rerouted $name]} {
        set reason [join [dict get $rerouted $name] {, }]
    } elseif {$name in $changed_nets} {
        set reason "a change connects to it"
    } elseif {[dict exists [changed_cell_nets] $name]} {
        set reason "a changed cell connects to it"
    } else {
        set reason "named by the route stage's markers"
    }
    puts $summary "  $name rule [rule_name [$block findNet $name]] (tree stage: [dict get $clock_rules $name]), $reason"
}
puts $summary "clock nets held        $released with $held_shapes shapes, [llength $changed_wires] of them with wires other than routed"
puts $summary "cells placed again     [dict size $replaced] to clear held clock wires"
foreach name [lsort [dict keys $replaced]] {
    lassign [[find_inst $name] getLocation] x y
    puts $summary [format "  %s at %.3f %.3f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach line $attempts {
    puts $summary "route $line"
}
puts $summary "router violations      $markers"
puts $summary "open nets              [llength $opens] of [llength $signal_nets]"
puts $summary "antenna nets           $antenna_nets"
close $summary
puts [exec cat $report_dir/eco_summary.rpt]

if {[dict size $touched] > 0 && !$routed} {
    error "eco: detailed route left $markers markers or stopped after $eco_route_attempts attempts"
}
dict for {name rule} $clock_rules {
    if {[rule_name [$block findNet $name]] ne $rule} {
        error "eco: clock net $name lost its rule $rule"
    }
}
if {[llength $changed_wires]} {
    error "eco: held clock nets with wires other than routed: [join $changed_wires {, }]"
}
if {[llength $opens]} {
    error "eco: open nets after the route: [join [lrange $opens 0 19] {, }]"
}

save_stage eco
