# ------------------------------------------------------------------
# hold_wires.tcl  Nets whose wires a detailed route must not change
# ------------------------------------------------------------------

# The router rips up and routes again any net in its way, FIXED wires and
# dont_touch nets included, but it never writes a special net. A held net is
# therefore made special for the route: its wire is detached and set aside
# with its guides, and its shapes are copied into special wires. Releasing
# the net attaches the same wire object again, so its encoding is unchanged.
#
# The special copies have shape type COREWIRE, because the router extends
# the ends of a shape of type NONE by half its width.

# ------------------------------------------------------------------
# Wire shapes
# ------------------------------------------------------------------

set held_nets [dict create]

# Guides set aside
proc held_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    return $guides
}

# Patch rectangles {LAYER X1 Y1 X2 Y2}. The path iterator skips them and the
# decoder returns their corners by reference only, which Tcl cannot take,
# so the RECT opcode and its three operands are read from the wire and
# placed at the point that precedes them.
proc wire_patches {wire} {
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        }
    }
    if {![llength $offsets]} {
        return {}
    }
    set patches {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        switch -- $opcode {
            4 {
                lassign [$decoder getPoint] x y
            }
            5 {
                lassign [$decoder getPoint_ext] x y
            }
            8 {
                set offsets [lassign $offsets offset]
                lassign $offset x1 y1 x2 y2
                lappend patches [list [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
                    [expr {$x + $x2}] [expr {$y + $y2}]]
            }
        }
    }
    return $patches
}

# Segments and patches {LAYER X1 Y1 X2 Y2}, vias {VIA X Y}
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set point [$item cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list $via [$point getX] [$point getY]]
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return [concat $shapes [wire_patches $wire]]
}

# Special copy of a wire. The router stops on a special rectangle whose width
# and length are both odd (DRT-102), so such a shape is copied as two
# overlapping rectangles of even height.
proc copy_shapes {net wire} {
    set special [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach shape [wire_shapes $wire] {
        if {[llength $shape] == 3} {
            lassign $shape via x y
            odb::dbSBox_create $special $via $x $y COREWIRE
        } else {
            lassign $shape layer x1 y1 x2 y2
            if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
                odb::dbSBox_create $special $layer $x1 $y1 $x2 [expr {$y2 - 1}] COREWIRE
                odb::dbSBox_create $special $layer $x1 [expr {$y1 + 1}] $x2 $y2 COREWIRE
            } else {
                odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 COREWIRE
            }
        }
        incr count
    }
    return $count
}

# ------------------------------------------------------------------
# Hold and release
# ------------------------------------------------------------------

# A held net's pins lose their preferred access points. The router renews
# every access point in each session but gives none to pins of a special
# net, and it would write back their old ones after deleting them, which
# stops it with a segmentation fault. The pins come out of the route without
# access points, and the next route gives them new ones.

# Returns the number of shapes held
proc hold_wires {nets} {
    global held_nets
    set shapes 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [dict exists $held_nets [$net getName]]} continue
        incr shapes [copy_shapes $net $wire]
        dict set held_nets [$net getName] [list $net $wire [held_guides $net]]
        $wire detach
        $net clearGuides
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
        $net setSpecial
    }
    return $shapes
}

proc is_held {net} {
    global held_nets
    return [dict exists $held_nets [$net getName]]
}

# Returns the number of nets released
proc release_wires {} {
    global held_nets
    set count 0
    dict for {name held} $held_nets {
        lassign $held net wire guides
        $net destroySWires
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "hold_wires: the router wrote a wire on held net $name"
        }
        $wire attach $net
        # A new guide goes to the head of the net's list
        foreach guide [lreverse $guides] {
            lassign $guide layer via_layer x_min y_min x_max y_max congested to_term jumper
            set box [odb::Rect]
            $box init $x_min $y_min $x_max $y_max
            set created [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $created setIsConnectedToTerm $to_term
            $created setIsJumper $jumper
        }
        incr count
    }
    set held_nets [dict create]
    return $count
}

# ------------------------------------------------------------------
# Cells against held wires
# ------------------------------------------------------------------

# The router checks no spacing between two fixed shapes, and a held wire and
# a cell's pins are both fixed shapes to it. A cell placed beside a held
# net's pin can therefore come too close to that net's via on the pin layer
# without a marker, so the cells that a stage places are checked here.

proc box_overlaps {first second margin} {
    lassign $first x1 y1 x2 y2
    lassign $second u1 v1 u2 v2
    expr {$x1 < $u2 + $margin && $u1 < $x2 + $margin && $y1 < $v2 + $margin && $v1 < $y2 + $margin}
}

# Boxes by layer name, one a layer of a via
proc shape_boxes {shape} {
    if {[llength $shape] == 5} {
        lassign $shape layer x1 y1 x2 y2
        return [list [$layer getName] [list $x1 $y1 $x2 $y2]]
    }
    lassign $shape via x y
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Wire boxes by layer name {LAYER {{X1 Y1 X2 Y2 NET} ...}}
proc wire_boxes {nets} {
    set boxes [dict create]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [wire_shapes $wire] {
            foreach {layer box} [shape_boxes $shape] {
                dict lappend boxes $layer [list {*}$box $net]
            }
        }
    }
    return $boxes
}

# Signal pins and obstructions of a cell
proc cell_boxes {inst} {
    set boxes [dict create]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            dict lappend boxes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set orient [$inst getOrient]
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set xs [list [$box xMin] [$box xMax]]
        set ys [list [$box yMin] [$box yMax]]
        if {$orient in {MY R180}} {
            set xs [lmap x $xs {expr {$width - $x}}]
        }
        if {$orient in {MX R180}} {
            set ys [lmap y $ys {expr {$height - $y}}]
        }
        if {$orient ni {R0 MX MY R180}} {
            error "hold_wires: [$inst getName] has orientation $orient"
        }
        lassign $xs left right
        lassign $ys bottom top
        dict lappend boxes [$layer getName] [list [expr {$x0 + min($left, $right)}] [expr {$y0 + min($bottom, $top)}] \
            [expr {$x0 + max($left, $right)}] [expr {$y0 + max($bottom, $top)}]]
    }
    return $boxes
}

# Cells within MARGIN of a box of WIRES (from wire_boxes or held_boxes), as
# {INST {X1 Y1 X2 Y2}}
proc wire_conflicts {wires cells margin} {
    set conflicts {}
    foreach inst $cells {
        set bbox [$inst getBBox]
        set reach [list [expr {[$bbox xMin] - $margin}] [expr {[$bbox yMin] - $margin}] \
            [expr {[$bbox xMax] + $margin}] [expr {[$bbox yMax] + $margin}]]
        dict for {layer boxes} [cell_boxes $inst] {
            if {![dict exists $wires $layer]} continue
            foreach wire [dict get $wires $layer] {
                if {![box_overlaps $wire $reach 0]} continue
                foreach box $boxes {
                    if {[box_overlaps $wire $box $margin]} {
                        lappend conflicts [list $inst [lrange $wire 0 3]]
                        break
                    }
                }
            }
        }
    }
    return $conflicts
}

# Boxes of the held wires by layer name {LAYER {{X1 Y1 X2 Y2} ...}}
proc held_boxes {} {
    global held_nets
    set boxes [dict create]
    dict for {name held} $held_nets {
        foreach shape [wire_shapes [lindex $held 1]] {
            foreach {layer box} [shape_boxes $shape] {
                dict lappend boxes $layer $box
            }
        }
    }
    return $boxes
}

# Pin access ignores routing, so a new cell can get an access point right
# under a held wire on the layer above its pins. The router then keeps a
# short against that wire through every iteration. Each preferred access
# point of CELLS is checked with the default via up from its layer, against
# the held boxes on the via's top layer at that layer's spacing. Conflicts
# are returned as {INST {X1 Y1 X2 Y2}}, the box being the held one.
proc access_conflicts {cells} {
    set tech [[ord::get_db] getTech]
    set held [held_boxes]
    set conflicts {}
    foreach inst $cells {
        lassign [$inst getLocation] x0 y0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            foreach point [$iterm getPrefAccessPoints] {
                lassign [$point getPoint] x y
                set x [expr {$x0 + $x}]
                set y [expr {$y0 + $y}]
                set via ""
                foreach candidate [$tech getVias] {
                    if {[$candidate isDefault] && [$candidate getBottomLayer] eq [$point getLayer]} {
                        set via $candidate
                        break
                    }
                }
                if {$via eq ""} continue
                set top [$via getTopLayer]
                if {![dict exists $held [$top getName]]} continue
                foreach {layer box} [shape_boxes [list $via $x $y]] {
                    if {$layer ne [$top getName]} continue
                    foreach wire [dict get $held $layer] {
                        if {[box_overlaps $wire $box [$top getSpacing]]} {
                            lappend conflicts [list $inst $wire]
                            break
                        }
                    }
                }
            }
        }
    }
    return $conflicts
}

# Opcodes and data of a wire, in order
proc wire_encoding {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set encoding {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend encoding [$wire getOpcode $index] [$wire getData $index]
    }
    return $encoding
}

# ------------------------------------------------------------------
# Connectivity of routed nets
# ------------------------------------------------------------------

# The router reports no open net. A net is open here when its pins do not
# all reach each other through shapes that touch on one layer, a via
# joining its layers.
proc net_is_open {net} {
    set pins {}
    set nodes {}
    foreach iterm [$net getITerms] {
        set boxes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend boxes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend pins [llength $nodes]
        lappend nodes $boxes
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [llength $nodes]
        lappend nodes $boxes
    }
    if {[llength $pins] < 2} {
        return 0
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 1
    }
    foreach shape [wire_shapes $wire] {
        lappend nodes [shape_boxes $shape]
    }

    # Boxes binned on a 1 um grid, layer by layer
    set bin 1000
    set bins [dict create]
    set index 0
    foreach boxes $nodes {
        set parent($index) $index
        foreach {layer box} $boxes {
            lassign $box x1 y1 x2 y2
            for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
                for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                    dict lappend bins "$layer $bx $by" [list $index {*}$box]
                }
            }
        }
        incr index
    }

    dict for {key entries} $bins {
        set count [llength $entries]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $entries $first] a x1 y1 x2 y2
            for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
                lassign [lindex $entries $second] b u1 v1 u2 v2
                if {$x1 > $u2 || $u1 > $x2 || $y1 > $v2 || $v1 > $y2} continue
                while {$parent($a) != $a} {
                    set a $parent($a)
                }
                while {$parent($b) != $b} {
                    set b $parent($b)
                }
                if {$a != $b} {
                    set parent($b) $a
                }
            }
        }
    }

    set roots {}
    foreach pin $pins {
        while {$parent($pin) != $pin} {
            set pin $parent($pin)
        }
        lappend roots $pin
    }
    return [expr {[llength [lsort -unique $roots]] > 1}]
}

proc open_nets {nets} {
    set open {}
    foreach net $nets {
        if {[net_is_open $net]} {
            lappend open [$net getName]
        }
    }
    return $open
}
