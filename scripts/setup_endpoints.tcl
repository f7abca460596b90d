# ------------------------------------------------------------------
# setup_endpoints.tcl  Least-slack setup endpoints at SS by unit
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]

set out   $::env(ENDPOINT_REPORT)
set count [expr {[info exists ::env(ENDPOINT_COUNT)] ? $::env(ENDPOINT_COUNT) : 20}]

define_corners slow
read_db $build_dir/final/$design_name.odb
foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_2*.lib] {
            read_liberty $lib
        }
    }
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_spef $build_dir/final/${design_name}_slow.spef
set ::clock_tree_built 1
read_sdc constraints/${design_name}_func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Unit of an instance: the first level of its name, or "top"
proc unit_of {name} {
    if {[regexp {^(u_[a-z]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# Centre of an instance or port in um
proc location {name} {
    global block dbu
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst ne "NULL"} {
        set box [$inst getBBox]
    } elseif {[$block findBTerm $name] ne "NULL"} {
        set box [[$block findBTerm $name] getBBox]
    } else {
        error "setup_endpoints: no instance or port $name"
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The paths are read back from report_checks, whose path-end properties
# crash this OpenSTA
set text [sta::redirect_string_begin]
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded -digits 1
set text [sta::redirect_string_end]

set report [open $out w]
puts $report "# setup_endpoints.tcl: $count least-slack endpoints of func at SS, final database and SPEF"
puts $report "# skew = capture minus launch clock arrival at the registers, ps; distance = start to end cell, um;"
puts $report "# depth = cells on the data path; wire = Manhattan length along the path's cells, um"
puts $report [format "%6s %-8s %-8s %7s %6s %5s %6s  %s -> %s" slack from to skew dist depth wire start end]
set paths 0
set rows {}
set chunks [regsub -all {Startpoint: } $text "\x01"]
foreach chunk [lrange [split $chunks "\x01"] 1 end] {
    regexp {^(\S+)} $chunk -> start
    regexp {Endpoint: (\S+)} $chunk -> end
    if {![regexp {(-?[0-9.]+)\s+slack} $chunk -> slack]} {
        error "setup_endpoints: no slack for $start"
    }
    set period_seen 0
    set launch 0.0
    set capture 0.0
    set depth 0
    set cells {}
    set capture_side 0
    foreach line [split $chunk \n] {
        if {[regexp {data arrival time} $line]} {
            set capture_side 1
        }
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} continue
        set inst [file dirname $pin]
        if {$inst eq "."} continue
        if {[string match *CLK $pin] || [string match */clk $pin]} {
            if {$capture_side} {
                set capture $time
            } elseif {$launch == 0.0} {
                set launch $time
            }
        } elseif {!$capture_side && ![string match *BUFx12* $cell] && $launch > 0.0} {
            incr depth
            lappend cells $inst
        }
    }
    set start_inst [file dirname $start]
    set end_inst [file dirname $end]
    if {$start_inst eq "."} {
        set start_inst $start
    }
    if {$end_inst eq "."} {
        set end_inst $end
    }
    set wire 0.0
    set last [location $start_inst]
    foreach inst [concat $cells [list $end_inst]] {
        set here [location $inst]
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        set last $here
    }
    lassign [location $start_inst] x1 y1
    lassign [location $end_inst] x2 y2
    set skew [expr {$capture > 0.0 ? $capture - 937.5 - $launch : 0.0}]
    lappend rows [list $slack [format "%6.1f %-8s %-8s %7.1f %6.1f %5d %6.1f  %s -> %s" $slack [unit_of $start_inst] \
        [unit_of $end_inst] $skew [expr {abs($x2 - $x1) + abs($y2 - $y1)}] $depth $wire $start $end]]
    incr paths
}
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    puts $report [lindex $row 1]
}
close $report
if {$paths == 0} {
    error "setup_endpoints: no paths read"
}
puts [exec cat $out]
