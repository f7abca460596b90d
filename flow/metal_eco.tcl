# ------------------------------------------------------------------
# metal_eco.tcl  Metal-only change list on a copy of the release
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] hold_wires.tcl]
set_thread_count $backend_threads

set start_time  [clock seconds]
set release_db  $::env(METAL_ECO_RELEASE)
set change_list $::env(METAL_ECO_CHANGES)
set final_dir   $build_dir/final
set report_dir  $build_dir/reports
file mkdir $final_dir $report_dir

# ------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------

# One change a line, applied in order:
#   net        NAME            a new net
#   connect    INSTANCE/PIN NET
#   disconnect INSTANCE/PIN
# Text after '#' is a comment. Names are written as the database gives
# them, so a bracket inside an instance name keeps its backslash. Every
# other keyword is refused, a cell change above all, because a metal-only
# change adds, removes, moves and swaps no cell.
proc split_pin {word number} {
    if {![regexp {^(.+)/([^/]+)$} $word -> inst pin]} {
        error "metal_eco: line $number: '$word' is not INSTANCE/PIN"
    }
    return [list $inst $pin]
}

set changes {}
set file [open $change_list]
set number 0
foreach line [split [read $file] \n] {
    incr number
    set text [string trim [regsub {#.*$} $line ""]]
    if {$text eq ""} continue
    # Split at white space, not as a Tcl list, so that names keep their backslashes
    set words [regexp -all -inline {\S+} $text]
    set arguments [lrange $words 1 end]
    switch -- [lindex $words 0] {
        net        { set count 1 }
        connect    { set count 2 }
        disconnect { set count 1 }
        add - remove - delete - move - place - resize - size - swap - replace {
            error "metal_eco: line $number changes a cell, which a metal-only change must not: $text"
        }
        default {
            error "metal_eco: line $number is not a change of this stage: $text"
        }
    }
    if {[llength $arguments] != $count} {
        error "metal_eco: line $number takes $count names: $text"
    }
    lappend changes [list $number {*}$words]
}
close $file
if {![llength $changes]} {
    error "metal_eco: $change_list holds no change"
}

# ------------------------------------------------------------------
# Release database
# ------------------------------------------------------------------

# No timing is read, so the layers are set without the kit's RC
read_db $release_db
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Clock nets and their wires before the change
set clock_wires [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_wires [$net getName] [wire_encoding $net]
    }
}

set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -start_incremental

# ------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------

set touched [dict create]
set created [dict create]
set released_dont_touch {}

proc touch {net} {
    global touched released_dont_touch
    if {$net eq "NULL"} return
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "metal_eco: [$net getName] is a supply net"
    }
    # Spare gates and their tie nets are dont-touch, which odb enforces on
    # every connect and disconnect. The flag is lifted for the change and
    # set again before the database is written.
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend released_dont_touch net [$net getName]
    }
    dict set touched [$net getName] $net
}

proc change_pin {number inst_name pin_name} {
    global block released_dont_touch
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal_eco: line $number: no instance $inst_name"
    }
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
        error "metal_eco: line $number: $inst_name is a fill or tap cell"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "metal_eco: line $number: no pin $inst_name/$pin_name"
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        error "metal_eco: line $number: $inst_name/$pin_name is a supply pin"
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend released_dont_touch inst $inst_name
    }
    touch [$iterm getNet]
    return $iterm
}

foreach change $changes {
    set arguments [lassign $change number keyword]
    switch -- $keyword {
        net {
            set name [lindex $arguments 0]
            if {[$block findNet $name] ne "NULL"} {
                error "metal_eco: line $number: net $name exists already"
            }
            set net [odb::dbNet_create $block $name]
            dict set created $name 1
            touch $net
        }
        connect {
            lassign $arguments pin_word net_name
            set iterm [change_pin $number {*}[split_pin $pin_word $number]]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "metal_eco: line $number: no net $net_name (a new net needs its own 'net' line)"
            }
            touch $net
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
        }
        disconnect {
            set iterm [change_pin $number {*}[split_pin [lindex $arguments 0] $number]]
            if {[$iterm getNet] eq "NULL"} {
                error "metal_eco: line $number: [lindex $arguments 0] is not connected"
            }
            $iterm disconnect
        }
    }
}

# ------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------

# A net left without pins goes. A net left with a driver and no load
# keeps no wire, like an unused spare output. Every other touched net
# must have exactly one driver.
set routed_nets {}
set unloaded_nets {}
set removed_nets {}
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1} {
        error "metal_eco: net $name has $drivers drivers"
    }
    if {$drivers == 0 && $loads > 0} {
        error "metal_eco: net $name has $loads loads and no driver"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$drivers + $loads == 0} {
        lappend removed_nets $name
        odb::dbNet_destroy $net
        dict unset touched $name
    } elseif {$loads == 0} {
        lappend unloaded_nets $name
    } else {
        lappend routed_nets $name
    }
}
puts "metal_eco: [llength $changes] changes, [llength $routed_nets] nets to route, [llength $unloaded_nets] left\
    without a load, [llength $removed_nets] removed"

global_route -end_incremental -congestion_report_file $report_dir/metal_eco_congestion.rpt

# ------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------

# Every net that the change does not touch keeps its wires exactly: the
# router reads them as fixed shapes (flow/hold_wires.tcl) and can neither
# rip them up nor move them.
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
        lappend held $net
    }
}
set held_shapes [hold_wires $held]
puts "metal_eco: [llength $held] nets held with $held_shapes shapes"

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# Pin access ignores routing, so the one access point that the router
# takes by default can lie against a held wire, which it may not move. On
# release 1.1's routed database the revision's tie-high pin kept four
# markers against a held M2 wire through every iteration, and six access
# points a pin cleared them. The router's messages go to the OpenROAD
# logger, so they are teed to a file of their own.
set drc_report $report_dir/metal_eco_drc.rpt
file delete $drc_report
utl::teeFileBegin $report_dir/metal_eco_route.log
set failed [catch {
    detailed_route \
        -min_access_points 6 \
        -droute_end_iter $route_iterations \
        -output_drc $drc_report \
        -verbose 1
} message]
utl::teeFileEnd
if {$failed} {
    error "metal_eco: detailed route failed: $message"
}
if {![file exists $drc_report]} {
    error "metal_eco: the router wrote no violation report"
}
set file [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file

set released [release_wires]

# A removed net takes its flag with it
foreach {kind name} $released_dont_touch {
    set item [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
    if {$item ne "NULL"} {
        $item setDoNotTouch 1
    }
}

# ------------------------------------------------------------------
# Records
# ------------------------------------------------------------------

set unrouted {}
foreach name $routed_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}

set clock_changed {}
dict for {name encoding} $clock_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_encoding $net] ne $encoding} {
        lappend clock_changed $name
    }
}

# Nets whose wires the stage may change, for the checks
set file [open $report_dir/metal_eco_nets.txt w]
foreach name $routed_nets {
    set net [$block findNet $name]
    puts $file "routed   $name [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]"
}
foreach name $unloaded_nets {
    set net [$block findNet $name]
    puts $file "unloaded $name [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]"
}
foreach name $removed_nets {
    puts $file "removed  $name -"
}
close $file

set minutes [expr {([clock seconds] - $start_time) / 60.0}]
set summary [open $report_dir/metal_eco_summary.rpt w]
puts $summary "release database       $release_db"
puts $summary "change list            $change_list"
puts $summary "changes applied        [llength $changes]"
puts $summary "nets routed            [llength $routed_nets]"
foreach name $routed_nets {
    puts $summary "  $name"
}
puts $summary "nets left unloaded     [llength $unloaded_nets]"
foreach name $unloaded_nets {
    puts $summary "  $name"
}
puts $summary "nets removed           [llength $removed_nets]"
puts $summary "nets held              $released with $held_shapes shapes"
puts $summary "clock nets rewired     [llength $clock_changed] of [dict size $clock_wires]"
foreach name $clock_changed {
    puts $summary "  $name"
}
puts $summary "router violations      $markers"
puts $summary "nets left unrouted     [llength $unrouted]"
puts $summary [format "run time               %.1f min" $minutes]
close $summary
puts [exec cat $report_dir/metal_eco_summary.rpt]

if {$markers > 0 || [llength $unrouted] > 0} {
    write_db $build_dir/metal_eco_failed.odb
    error "metal_eco: $markers router violations, [llength $unrouted] nets without wires"
}

# ------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------

write_db $final_dir/$design_name.odb
write_def $final_dir/$design_name.def
write_verilog $final_dir/$design_name.v
