# ------------------------------------------------------------------
# eco_common.tcl  Change lists of the routed-database ECO: apply, record
# ------------------------------------------------------------------

# One change a line, applied in order:
#   add        INSTANCE MASTER X Y    (um, legalized afterwards)
#   resize     INSTANCE MASTER
#   move       INSTANCE X Y           (um, legalized afterwards)
#   remove     INSTANCE
#   connect    INSTANCE PIN NET       (the net is made if it does not exist)
#   disconnect INSTANCE PIN
# Text after '#' is a comment. Names are written as the database gives
# them: a bracket inside an instance name keeps its backslash
# (u_depth.wdata\[25\]_reg). The repair sessions of the stage write what
# they changed in the same form, so that the routing session replays the
# hand-made changes and every repair session's, in order.

set touched [dict create]

# Nets whose wires are destroyed and routed again
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}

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

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $name/$pin"
    }
    return $iterm
}

# Applies one change list and returns the number of changes
proc apply_changes {path} {
    global touched
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set applied 0
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} continue
        # Words split at white space, not as a Tcl list, so that a name keeps
        # the backslashes that the database writes before its brackets
        set arguments [lassign [regexp -all -inline {\S+} $line] change]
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
            move {
                lassign $arguments name x y
                set inst [find_inst $name]
                $inst setPlacementStatus PLACED
                $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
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
                set iterm [find_iterm $name $pin]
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
                set iterm [find_iterm $name $pin]
                touch [$iterm getNet]
                $iterm disconnect
            }
            default {
                error "eco: unknown change '$line' in $path"
            }
        }
        incr applied
    }
    # A net that the changes left without pins goes, as it does in the
    # session that made them
    dict for {name net} $touched {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            dict unset touched $name
        }
    }
    return $applied
}

# ------------------------------------------------------------------
# Netlist state and its difference as a change list
# ------------------------------------------------------------------

# {cells {NAME {MASTER X Y ORIENT}} pins {{NAME PIN} NET}}, signal pins only
proc netlist_state {} {
    set cells [dict create]
    set pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        dict set cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set pins [list $name [[$iterm getMTerm] getName]] [$net getName]
            }
        }
    }
    return [dict create cells $cells pins $pins]
}

# Writes what changed since START as a change list and returns the number
# of cells added, resized, moved or removed
proc write_changes {start path heading} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set now [netlist_state]
    set adds {}
    set resizes {}
    set moves {}
    set connects {}
    set removes {}
    set cells_before [dict get $start cells]
    set pins_before [dict get $start pins]
    dict for {name state} [dict get $now cells] {
        lassign $state master x y orient
        set um_x [format %.3f [expr {double($x) / $dbu}]]
        set um_y [format %.3f [expr {double($y) / $dbu}]]
        if {![dict exists $cells_before $name]} {
            lappend adds "add        $name $master $um_x $um_y"
            continue
        }
        lassign [dict get $cells_before $name] master_before x_before y_before
        if {$master ne $master_before} {
            lappend resizes "resize     $name $master"
        }
        if {$x != $x_before || $y != $y_before} {
            lappend moves "move       $name $um_x $um_y"
        }
    }
    dict for {key net} [dict get $now pins] {
        if {![dict exists $pins_before $key] || [dict get $pins_before $key] ne $net} {
            lappend connects "connect    [lindex $key 0] [lindex $key 1] $net"
        }
    }
    dict for {key net} $pins_before {
        lassign $key name pin
        if {[dict exists [dict get $now cells] $name] && ![dict exists [dict get $now pins] $key]} {
            lappend connects "disconnect $name $pin"
        }
    }
    dict for {name state} $cells_before {
        if {![dict exists [dict get $now cells] $name]} {
            lappend removes "remove     $name"
        }
    }
    set file [open $path w]
    puts $file "# $heading"
    puts $file "# Generated by flow/eco_repair.tcl (make eco); do not edit"
    foreach line [concat $adds $resizes $moves $connects $removes] {
        puts $file $line
    }
    close $file
    return [expr {[llength $adds] + [llength $resizes] + [llength $moves] + [llength $removes]}]
}
