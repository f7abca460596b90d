# ------------------------------------------------------------------
# clock_report.tcl  Insertion delay and skew of every clock sink
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]

set corner  $::env(CORNER)
set tag     [dict get {slow SS typical TT fast FF} $corner]
set out     $::env(CLOCK_REPORT)
# Design values of the specification's clocking section, in ps: global skew
# over the clk sinks, and the distance of a gated group's mean arrival from
# the ungated mean
set skew_max  [expr {[info exists ::env(CLOCK_SKEW_MAX)]  ? $::env(CLOCK_SKEW_MAX)  : 60.0}]
set group_max [expr {[info exists ::env(CLOCK_GROUP_MAX)] ? $::env(CLOCK_GROUP_MAX) : 25.0}]

define_corners $corner
read_db $::env(CLOCK_DB)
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
# A placed database without parasitics is read with the flow's estimates
if {$::env(CLOCK_SPEF) eq "estimate"} {
    setup_parasitics
    set_wire_rc -clock -layer $clock_wire_layer
} else {
    read_spef $::env(CLOCK_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/${design_name}_func.sdc
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) eq "estimate"} {
    estimate_parasitics -placement
}

set block [ord::get_db_block]

# Clock gate that drives a net through buffers and inverters, or "ungated"
proc gate_of {net} {
    global gate_cache
    if {[info exists gate_cache($net)]} {
        return $gate_cache($net)
    }
    set gate "ungated"
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [$inst getName]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            set gate [gate_of [[$inst findITerm A] getNet]]
        }
    }
    set gate_cache($net) $gate
    return $gate
}

# Clock port that a net reaches through buffers, inverters and gates
proc root_of {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        foreach input {A CLK} {
            set pin [$inst findITerm $input]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                return [root_of [$pin getNet]]
            }
        }
    }
    return ""
}

set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name ""
    if {[$master isBlock]} {
        set name clk
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set name CLK
    } else {
        continue
    }
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "clock_report: [$inst getName] has no clock net"
    }
    set net [$iterm getNet]
    lappend sinks [list [$inst getName]/$name [root_of $net] [gate_of $net] [$master isBlock]]
}

set report [open $out w]
puts $report "# clock_report.tcl: [file tail $::env(CLOCK_DB)], corner $corner ($tag), [file tail $::env(CLOCK_SPEF)]"
puts $report "# arrival = rising-edge clock arrival at the sink (late), ps"
set failed 0
foreach clock {clk hclk} {
    array unset groups
    set all {}
    foreach sink $sinks {
        lassign $sink pin root gate is_macro
        if {$root ne $clock} continue
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
            puts $report "FAIL $pin has no arrival"
            incr failed
            continue
        }
        set key [expr {$is_macro ? "macros" : $gate}]
        lappend groups($key) [list $arrival $pin]
        lappend all $arrival
    }
    if {[llength $all] == 0} {
        puts $report "FAIL no sinks of $clock"
        incr failed
        continue
    }
    set min [tcl::mathfunc::min {*}$all]
    set max [tcl::mathfunc::max {*}$all]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts $report ""
    puts $report [format "clock %s: %d sinks, insertion min %.1f mean %.1f max %.1f, skew %.1f" \
        $clock [llength $all] $min $mean $max [expr {$max - $min}]]
    set ungated_mean $mean
    if {[info exists groups(ungated)]} {
        set values [lmap item $groups(ungated) {lindex $item 0}]
        set ungated_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    puts $report [format "  %-42s %5s %7s %7s %7s %7s %8s" group sinks min mean max skew "-ungated"]
    foreach key [lsort [array names groups]] {
        set values [lmap item $groups($key) {lindex $item 0}]
        set gmin [tcl::mathfunc::min {*}$values]
        set gmax [tcl::mathfunc::max {*}$values]
        set gmean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $report [format "  %-42s %5d %7.1f %7.1f %7.1f %7.1f %8.1f" $key [llength $values] \
            $gmin $gmean $gmax [expr {$gmax - $gmin}] [expr {$gmean - $ungated_mean}]]
        if {$clock eq "clk" && $key ne "ungated" && abs($gmean - $ungated_mean) > $group_max} {
            puts $report [format "FAIL %s mean is %.1f ps from the ungated mean (design value %.1f)" \
                $key [expr {$gmean - $ungated_mean}] $group_max]
            incr failed
        }
    }
    set order [lsort -real -index 0 [concat {*}[lmap key [array names groups] {set groups($key)}]]]
    puts $report "  earliest: [format %.1f [lindex $order 0 0]] [lindex $order 0 1]"
    puts $report "  latest:   [format %.1f [lindex $order end 0]] [lindex $order end 1]"
    if {$clock eq "clk" && $max - $min > $skew_max} {
        puts $report [format "FAIL clk skew %.1f ps over the design value %.1f" [expr {$max - $min}] $skew_max]
        incr failed
    }
}
puts $report ""
if {$failed} {
    puts $report "clock_report: FAIL, $failed items"
} else {
    puts $report "clock_report: PASS"
}
close $report
puts [exec cat $out]
if {$failed} {
    exit 1
}
