# ------------------------------------------------------------------
# metal_eco_opens.tcl  Pins and wire pieces of each rerouted net
# ------------------------------------------------------------------

# For each net that OPENS_NETS lists as routed, writes to OPENS_REPORT
# NAME PINS PIECES ISLANDS: its pins, the connected pieces that its pins
# fall into, and pieces of wire that reach no pin. Shapes connect where
# they touch or overlap on one layer, and a via joins its own layers. A
# net in one piece with every pin has 1 piece and no island.

read_db $::env(OPENS_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Union-find over numbered nodes
# ------------------------------------------------------------------

proc find_root {node} {
    global parent
    while {$parent($node) != $node} {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}

proc join_nodes {first second} {
    global parent
    set first [find_root $first]
    set second [find_root $second]
    if {$first != $second} {
        set parent($first) $second
    }
}

proc touches {first second} {
    lassign $first x1 y1 x2 y2
    lassign $second u1 v1 u2 v2
    expr {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}
}

# ------------------------------------------------------------------
# Shapes of one net: {NODE LAYER X1 Y1 X2 Y2}
# ------------------------------------------------------------------

proc net_shapes {net} {
    global parent pin_nodes
    array unset parent
    set pin_nodes {}
    set shapes {}
    set node 0
    foreach iterm [$net getITerms] {
        set parent($node) $node
        lappend pin_nodes $node
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list $node [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        incr node
    }
    foreach bterm [$net getBTerms] {
        set parent($node) $node
        lappend pin_nodes $node
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list $node [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        incr node
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set parent($node) $node
            set shape [$item cget -shape]
            if {![$shape isVia]} {
                lappend shapes [list $node [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                incr node
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set point [$item cget -point]
            set x [$point getX]
            set y [$point getY]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                lappend shapes [list $node [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            incr node
        }
    }
    return $shapes
}

# ------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------

set output [open $::env(OPENS_REPORT) w]
set file [open $::env(OPENS_NETS)]
set count 0
foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "routed"} continue
    set name [lindex $words 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts $output "$name missing"
        continue
    }
    set shapes [net_shapes $net]
    set total [array size parent]
    for {set first 0} {$first < [llength $shapes]} {incr first} {
        set shape [lindex $shapes $first]
        for {set second [expr {$first + 1}]} {$second < [llength $shapes]} {incr second} {
            set other [lindex $shapes $second]
            if {[lindex $shape 1] eq [lindex $other 1] && [touches [lrange $shape 2 5] [lrange $other 2 5]]} {
                join_nodes [lindex $shape 0] [lindex $other 0]
            }
        }
    }
    set pieces [dict create]
    foreach node $pin_nodes {
        dict set pieces [find_root $node] 1
    }
    set islands [dict create]
    for {set node 0} {$node < $total} {incr node} {
        set root [find_root $node]
        if {![dict exists $pieces $root]} {
            dict set islands $root 1
        }
    }
    puts $output "$name [llength $pin_nodes] [dict size $pieces] [dict size $islands]"
    incr count
}
close $file
close $output
puts "metal_eco_opens: $count nets of [file tail $::env(OPENS_DB)]"
