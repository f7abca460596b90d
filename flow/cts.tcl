# ------------------------------------------------------------------
# cts.tcl  Clock trees, then setup and hold repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $backend_threads

read_stage $build_dir/spares.odb
read_constraints func

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Clock wires are estimated on M5, which has 19 ohm/um against the
# platform's 51 ohm/um average.
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# The tree builder puts the macros on a branch of their own, clocked well
# ahead of the registers that capture their data. Their clock pins stay off
# the net while the tree is built and join the register tree afterwards.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macros $inst
    $pin disconnect
}

# ------------------------------------------------------------------
# Tree helpers
# ------------------------------------------------------------------

# Clock pins behind a net, through the tree's buffers
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend sinks {*}[tree_sinks $next]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc late_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [late_arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

proc pin_distance {iterm x y} {
    set box [[$iterm getInst] getBBox]
    return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# Clock port that a net reaches through buffers alone, or nothing behind a gate
proc buffered_root {net} {
    global root_of
    if {[info exists root_of($net)]} {
        return $root_of($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {$root ne "" || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set root [buffered_root [[$inst findITerm A] getNet]]
        }
    }
    set root_of($net) $root
    return $root
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set cts_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -dont_use_dummy_load]

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# The gates come off the root net, so that the builder makes one register
# tree with the gated trees beside it. Left to itself, it puts the gates on
# a macro tree of their own that splits from the register tree at the port,
# and gated registers then share no clock path with the rest. The builder
# runs once a session, so every net is listed in one call.
repair_clock_inverters
set gates {}
foreach inst [$block getInsts] {
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gated_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]
set root_net [$block findNet clk]
foreach gate $gates {
    [$gate findITerm CLK] disconnect
}
clock_tree_synthesis {*}$cts_options -repair_clock_nets -clk_nets [join [concat clk hclk $gated_nets]]

# ------------------------------------------------------------------
# Gated insertion delays
# ------------------------------------------------------------------

foreach gate $gates {
    [$gate findITerm CLK] connect $root_net
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach gate $gates {
    set output [$gate findITerm GCLK]
    set sinks [tree_sinks [$output getNet]]
    set gate_sinks([$gate getName]) $sinks
    set subtree([$gate getName]) [expr {[mean_arrival $sinks] - [late_arrival $output]}]
    [$gate findITerm CLK] disconnect
}

# ------------------------------------------------------------------
# Buffers pushed off their sinks
# ------------------------------------------------------------------

# A branch point that falls on a bank or u_ref is legalized beside the
# macro, in run 7 up to 57 um from the cells it drives, and the leaf behind
# u_ref then broke the clock slew limit at TT. Such buffers move to the
# centroid of their loads, leaves first, and are legalized again.
set clock_buffer_reach [expr {10.0 * [$block getDefUnits]}]
set moved {}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr loads
        }
        if {$loads == 0} continue
        set box [$inst getBBox]
        set x [expr {$sum_x / $loads - ([$box xMax] - [$box xMin]) / 2}]
        set y [expr {$sum_y / $loads - ([$box yMax] - [$box yMin]) / 2}]
        lassign [$inst getLocation] old_x old_y
        if {abs($x - $old_x) + abs($y - $old_y) > $clock_buffer_reach} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend moved [$inst getName]
        }
    }
}
detailed_placement
puts "cts: [llength [lsort -unique $moved]] clock buffers moved to their loads"

# ------------------------------------------------------------------
# Register trunk delay
# ------------------------------------------------------------------

# The deepest gated trees need their gate clocked about 160 ps before the
# ungated registers, more than the root buffer's output gives. Delay
# buffers under the root, ahead of every register branch, leave the root
# net as the earliest tap.
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        set root_buffer [$iterm getInst]
    }
}
set trunk_net [[$root_buffer findITerm Y] getNet]
lassign [$root_buffer getLocation] x y
for {set index 0} {$index < $clock_trunk_delays} {incr index} {
    set loads {}
    foreach iterm [$trunk_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_trunk_$index]
    set net [odb::dbNet_create $block clknet_trunk_$index]
    $net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set trunk_net $net
}
detailed_placement

# ------------------------------------------------------------------
# Clock gates tapped from the register tree
# ------------------------------------------------------------------

estimate_parasitics -placement
set ungated_sinks [tree_sinks $root_net]
set ungated_mean [mean_arrival $ungated_sinks]

# Candidate taps: every buffer output of the clk register tree. The port
# net is never one, because a gate's wire there slows the whole tree.
set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {[buffered_root $net] ne "clk"} continue
    lappend taps [list [late_arrival $output] $net]
}
set taps [lsort -real -index 0 $taps]

# Nearest pin of a net to a point, as {distance x y}
proc nearest_pin {net x y} {
    set best {1e12 0 0}
    foreach iterm [$net getITerms] {
        lassign [centre [[$iterm getInst] getBBox]] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < [lindex $best 0]} {
            set best [list $distance $pin_x $pin_y]
        }
    }
    return $best
}

# Buffer of the given master between a net and one pin, placed at a point
proc insert_clock_buffer {master name source pin x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Each gate gets a tap buffer at the tree pin nearest to it, so that the
# trunk sees one small input rather than the wire to the gate. The tap is
# the latest net in reach whose estimated arrival at the gate leaves its
# registers no later than the ungated ones; where every net in reach is too
# late, the earliest serves.
set tap_reach [expr {$clock_tap_reach * [$block getDefUnits]}]
set dbu_um [expr {1.0 / [$block getDefUnits]}]
foreach gate $gates {
    set name [$gate getName]
    set target [expr {$ungated_mean - $subtree($name) - $clock_gate_delay}]
    lassign [centre [$gate getBBox]] x y
    set best ""
    set earliest ""
    foreach tap $taps {
        lassign $tap arrival net
        lassign [nearest_pin $net $x $y] distance pin_x pin_y
        if {$distance > $tap_reach} continue
        set estimate [expr {$arrival + $clock_tap_delay + $distance * $dbu_um * $clock_wire_delay}]
        set choice [list $estimate $net $pin_x $pin_y]
        if {$earliest eq ""} {
            set earliest $choice
        }
        if {$estimate <= $target + $clock_trim_tolerance} {
            set best $choice
        }
    }
    if {$best eq ""} {
        set best $earliest
    }
    if {$best eq ""} {
        error "cts: no clock tap within reach of $name"
    }
    lassign $best estimate net pin_x pin_y
    set tap_buffer($name) [insert_clock_buffer $clock_tap_buffer clktap_[llength [array names tap_buffer]] \
        $net [$gate findITerm CLK] $pin_x $pin_y]
    set trim_buffers($name) {}
    puts [format "cts: %s subtree %.1f ps, target %.1f ps, tapped from %s, estimate %.1f ps" \
        $name $subtree($name) $target [$net getName] $estimate]
}
detailed_placement

# ------------------------------------------------------------------
# Gate trim
# ------------------------------------------------------------------

# Coarse and fine rounds run again while a gate is still out, since every
# change loads the trunk that the other gates share
set trims 0
set size_init 1
for {set pass 0} {$pass < $clock_trim_passes} {incr pass} {
    # Coarse rounds: a gate that arrives early gets a delay buffer, and one
    # that arrives late loses its delay buffer or else has its tap moved one
    # level up. A step moves a gate by 30 to 40 ps, so the coarse tolerance is
    # wider than half of that, and a gate that turns back stays where it is.
    foreach gate $gates {
        set direction([$gate getName]) 0
    }
    for {set round 0} {$round < $clock_trim_rounds} {incr round} {
        estimate_parasitics -placement
        set ungated_mean [mean_arrival $ungated_sinks]
        set changed 0
        foreach gate $gates {
            set name [$gate getName]
            set offset [expr {[mean_arrival $gate_sinks($name)] - $ungated_mean}]
            set pin [$gate findITerm CLK]
            set step [expr {$offset < -$clock_coarse_tolerance ? -1 : ($offset > $clock_coarse_tolerance ? 1 : 0)}]
            if {$step == 0 || $step == -$direction($name)} {
                set direction($name) 2
                continue
            }
            set direction($name) $step
            if {$step < 0} {
                lassign [$gate getLocation] x y
                lappend trim_buffers($name) [insert_clock_buffer $clock_delay_buffer clkdelay_$trims \
                    [$pin getNet] $pin $x $y]
                incr trims
            } elseif {[llength $trim_buffers($name)] > 0} {
                set buffer [lindex $trim_buffers($name) end]
                set trim_buffers($name) [lrange $trim_buffers($name) 0 end-1]
                set source [[$buffer findITerm A] getNet]
                set net [[$buffer findITerm Y] getNet]
                $pin disconnect
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                $pin connect $source
            } else {
                set input [$tap_buffer($name) findITerm A]
                set driver [[$input getNet] getFirstOutput]
                if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
                set upper [[[$driver getInst] findITerm A] getNet]
                if {[buffered_root $upper] ne "clk" || [$upper getBTerms] ne ""} continue
                lassign [centre [$gate getBBox]] x y
                lassign [nearest_pin $upper $x $y] distance pin_x pin_y
                $input disconnect
                $input connect $upper
                $tap_buffer($name) setLocation $pin_x $pin_y
                $tap_buffer($name) setPlacementStatus PLACED
            }
            incr changed
        }
        if {$changed == 0} break
        detailed_placement
    }

    # Fine rounds: the tap buffer is sized one step a round, weaker for an
    # early gate and stronger for a late one, a few picoseconds a step
    foreach gate $gates {
        set direction([$gate getName]) 0
        if {$size_init} {
            set size([$gate getName]) [lsearch $clock_tap_sizes $clock_tap_buffer]
        }
    }
    set size_init 0
    for {set round 0} {$round < $clock_trim_rounds} {incr round} {
        estimate_parasitics -placement
        set ungated_mean [mean_arrival $ungated_sinks]
        set changed 0
        foreach gate $gates {
            set name [$gate getName]
            set offset [expr {[mean_arrival $gate_sinks($name)] - $ungated_mean}]
            set step [expr {$offset < -$clock_trim_tolerance ? -1 : ($offset > $clock_trim_tolerance ? 1 : 0)}]
            set next [expr {$size($name) + $step}]
            if {$step == 0 || $step == -$direction($name) || $next < 0 || $next >= [llength $clock_tap_sizes]} {
                set direction($name) 2
                continue
            }
            set direction($name) $step
            set size($name) $next
            $tap_buffer($name) swapMaster [[ord::get_db] findMaster [lindex $clock_tap_sizes $next]]
            incr changed
        }
        if {$changed == 0} break
        detailed_placement
    }

    estimate_parasitics -placement
    set ungated_mean [mean_arrival $ungated_sinks]
    set worst 0.0
    foreach gate $gates {
        set worst [expr {max($worst, abs([mean_arrival $gate_sinks([$gate getName])] - $ungated_mean))}]
    }
    puts [format "cts: trim pass %d, worst gate %.1f ps from the ungated mean" $pass $worst]
    if {$worst <= $clock_trim_tolerance} break
}
estimate_parasitics -placement
set ungated_mean [mean_arrival $ungated_sinks]
foreach gate $gates {
    set name [$gate getName]
    puts [format "cts: %s from %s with %d delay buffers, %+.1f ps from the ungated mean" $name \
        [[[$tap_buffer($name) findITerm A] getNet] getName] [llength $trim_buffers($name)] \
        [expr {[mean_arrival $gate_sinks($name)] - $ungated_mean}]]
}
global_connect
puts "cts: [llength $gates] tap buffers and [llength [concat {*}[lmap gate $gates {set trim_buffers([$gate getName])}]]] delay buffers ahead of clock gates"

# ------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------

set leaves {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$inst getMaster] findMTerm SI] eq "NULL"} continue
    if {[buffered_root [$pin getNet]] eq "clk"} {
        lappend leaves [list {*}[centre [$inst getBBox]] [$pin getNet]]
    }
}

foreach macro $macros {
    set pin [$macro findITerm clk]
    lassign [centre [$pin getBBox]] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf for [$macro getName]"
    }
    # A leaf buffer of its own, fed from the nearest leaf's parent net, keeps
    # the macro's pin and wire off a register leaf
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    insert_clock_buffer $clock_root_buffer clkmacro_[$macro getName] $parent $pin $x $y
    puts [format "cts: %s clocked from %s, %.1f um away" [$macro getName] [$parent getName] \
        [expr {double($best_distance) / [$block getDefUnits]}]]
}
detailed_placement
global_connect

estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/cts_skew_before_repair.rpt

# ------------------------------------------------------------------
# Port budgets on the built tree
# ------------------------------------------------------------------

# The SDC is read again once the tree exists, so that port delays count
# from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# ------------------------------------------------------------------
# Spare flops
# ------------------------------------------------------------------

# The spare flops are sinks of the built tree now, and no repair may touch
# them from here on
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement

# Both corners are loaded, so hold is repaired at SS and FF together. The
# margin is kept because flat timing at the top reads hold inside a block a
# few picoseconds worse than the block alone.
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $cts_hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement

set file [open $report_dir/cts_summary.rpt w]
puts $file "hold buffers $hold_buffers"
close $file
report_worst_slack -max -digits 1 >> $report_dir/cts_summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/cts_summary.rpt
report_tns -digits 1 >> $report_dir/cts_summary.rpt
report_clock_skew -setup -digits 1 >> $report_dir/cts_summary.rpt
report_clock_skew -hold -digits 1 >> $report_dir/cts_summary.rpt
report_clock_latency -digits 1 > $report_dir/cts_latency.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $report_dir/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
puts [exec cat $report_dir/cts_summary.rpt]

save_stage cts
