# ------------------------------------------------------------------
# setup.tcl  Libraries, corners and parasitics for every stage
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $::env(LIB_DIR)
set build_dir $::env(BUILD_DIR)

set_thread_count $thread_count

# ------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------

proc read_physical {} {
    global platform vt_flavors macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor $vt_flavors {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
}

# ------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------

# SS carries setup and FF carries hold. The SRAM views are typical only and
# are read into both corners, which the SDC covers with a 10% derate.
define_corners slow fast

proc read_timing {} {
    global platform lib_dir vt_flavors macro_masters
    foreach {corner tag} {slow SS fast FF} {
        foreach flavor $vt_flavors {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_2*.lib] {
                    read_liberty -corner $corner $lib
                }
            }
        }
        foreach macro $macro_masters {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
    }
}

proc read_stage {database} {
    global dont_use_cells
    read_db $database
    read_timing
    set_dont_use $dont_use_cells
    setup_parasitics
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

proc setup_parasitics {} {
    global platform signal_layers clock_layers
    source $platform/setRC.tcl
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc read_constraints {mode} {
    global design_name
    read_sdc constraints/${design_name}_${mode}.sdc
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# ------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------

# Returns {edge group {pins}} for each line, with bus ranges written out
proc read_pin_order {path} {
    set groups {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set pins {}
        foreach item [lrange $line 2 end] {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
                set step [expr {$last >= $first ? 1 : -1}]
                for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                    lappend pins "$bus\[$bit\]"
                }
            } else {
                lappend pins $item
            }
        }
        lappend groups [list [lindex $line 0] [lindex $line 1] $pins]
    }
    close $file
    return $groups
}

# ------------------------------------------------------------------
# Floorplan regions
# ------------------------------------------------------------------

# Box of a wrapper's macro in um
proc macro_box {wrapper} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
        }
    }
    error "no macro behind $wrapper"
}

# West half, bank channel and north strip, each {x1 y1 x2 y2} in um
proc floorplan_regions {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}] left bottom right top
    set half [expr {($left + $right) / 2}]
    set view0 [macro_box u_src0_odd]
    set view1 [macro_box u_src1_odd]
    set cluster_top [expr {max([lindex $view0 3], [lindex $view1 3])}]
    return [dict create \
        west_half   [list $left $bottom $half $top] \
        channel     [list [lindex $view0 2] $bottom [lindex $view1 0] $cluster_top] \
        north_strip [list $half $cluster_top $right $top]]
}

# Standard cell area over free row area inside a box, by cell centre
proc region_utilization {box} {
    lassign $box x1 y1 x2 y2
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set free 0.0
    foreach row [$block getRows] {
        set rect [$row getBBox]
        set left   [expr {max(double([$rect xMin]) / $dbu, $x1)}]
        set right  [expr {min(double([$rect xMax]) / $dbu, $x2)}]
        set low    [expr {max(double([$rect yMin]) / $dbu, $y1)}]
        set high   [expr {min(double([$rect yMax]) / $dbu, $y2)}]
        if {$right > $left && $high > $low} {
            set free [expr {$free + ($right - $left) * ($high - $low)}]
        }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set rect [$inst getBBox]
        set x [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}]
        set y [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}]
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return [expr {$free > 0 ? $used / $free : 0.0}]
}
