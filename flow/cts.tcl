# ------------------------------------------------------------------
# cts.tcl  Clock trees, then setup and hold repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $backend_threads

read_stage $build_dir/scan.odb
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
# Tree
# ------------------------------------------------------------------

# Dummy loads are left out because the builder picks an SLVT inverter for
# them and then finds no layout for it (CTS-0118)
repair_clock_inverters
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets
set_propagated_clock [all_clocks]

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
# SRAM clock pins on the register tree
# ------------------------------------------------------------------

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
    $pin connect $best
    puts [format "cts: %s clocked from %s, %.1f um away" [$macro getName] [$best getName] \
        [expr {double($best_distance) / [$block getDefUnits]}]]
}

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
