# ------------------------------------------------------------------
# check_lef.tcl  Hand-off abstract against the database and pin order
# ------------------------------------------------------------------

source flow/setup.tcl

# Pin shapes may differ from the database by 5 nm, a fifth of an M4 track
set tolerance 0.005
set limit     20

foreach name {CHECK_DB CHECK_LEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "check_lef: FAIL, no file in $name"
        exit 1
    }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

if {[catch {read_lef -library $::env(CHECK_LEF)} message]} {
    puts "check_lef: FAIL, $::env(CHECK_LEF) does not read ($message)"
    exit 1
}
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL" || ![$master isBlock]} {
    puts "check_lef: FAIL, $::env(CHECK_LEF) has no block macro $design_name"
    exit 1
}

set failures {}
proc fail {message} {
    global failures limit
    if {[llength $failures] < $limit} {
        puts "check_lef: FAIL, $message"
    }
    lappend failures $message
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc shape {box} {
    return [list [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc same_shape {first second} {
    global tolerance
    if {[lindex $first 0] ne [lindex $second 0]} {
        return 0
    }
    foreach a [lrange $first 1 end] b [lrange $second 1 end] {
        if {abs($a - $b) > $tolerance} {
            return 0
        }
    }
    return 1
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set die [$block getDieArea]
set width  [microns [expr {[$die xMax] - [$die xMin]}]]
set height [microns [expr {[$die yMax] - [$die yMin]}]]
if {abs([microns [$master getWidth]] - $width) > $tolerance || abs([microns [$master getHeight]] - $height) > $tolerance} {
    fail "size [microns [$master getWidth]] x [microns [$master getHeight]], the die is $width x $height"
}

# ------------------------------------------------------------------
# Pins against the database
# ------------------------------------------------------------------

set database_shapes [dict create]
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [shape $box]
        }
    }
    dict set database_shapes [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] $shapes]
}

set lef_shapes [dict create]
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [shape $box]
        }
    }
    dict set lef_shapes [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] $shapes]
}

dict for {name entry} $database_shapes {
    if {![dict exists $lef_shapes $name]} {
        fail "pin $name of the database is not in the abstract"
        continue
    }
    lassign $entry io sig shapes
    lassign [dict get $lef_shapes $name] lef_io lef_sig lef_shapes_of_pin
    if {$io ne $lef_io || $sig ne $lef_sig} {
        fail "pin $name is $lef_io $lef_sig in the abstract, $io $sig in the database"
    }
    if {[llength $shapes] != [llength $lef_shapes_of_pin]} {
        fail "pin $name has [llength $lef_shapes_of_pin] shapes in the abstract, [llength $shapes] in the database"
        continue
    }
    foreach wanted $shapes {
        set found 0
        foreach candidate $lef_shapes_of_pin {
            if {[same_shape $wanted $candidate]} {
                set found 1
                break
            }
        }
        if {!$found} {
            fail "pin $name has no shape at {$wanted} in the abstract"
        }
    }
}
dict for {name entry} $lef_shapes {
    if {![dict exists $database_shapes $name]} {
        fail "pin $name of the abstract is not in the database"
    }
}

# ------------------------------------------------------------------
# Pins against the pin order
# ------------------------------------------------------------------

set planned [dict create]
set planned_order [dict create north {} west {}]
foreach group [read_pin_order $pin_order_file] {
    lassign $group edge name pins
    foreach pin $pins {
        dict set planned $pin $edge
        dict lappend planned_order $edge $pin
    }
}

set found_order [dict create north {} west {} east {} south {}]
dict for {name entry} $lef_shapes {
    lassign $entry io sig shapes
    if {$sig in {POWER GROUND}} continue
    if {![dict exists $planned $name]} {
        fail "pin $name is not in $pin_order_file"
        continue
    }
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    if {abs($y2 - $height) <= $tolerance} {
        set edge north
        set position [expr {($x1 + $x2) / 2}]
    } elseif {abs($x1) <= $tolerance} {
        set edge west
        set position [expr {($y1 + $y2) / 2}]
    } elseif {abs($x2 - $width) <= $tolerance} {
        set edge east
        set position [expr {($y1 + $y2) / 2}]
    } else {
        set edge south
        set position [expr {($x1 + $x2) / 2}]
    }
    dict lappend found_order $edge [list $position $name]
    if {[dict get $planned $name] ne $edge} {
        fail "pin $name is on the $edge edge, planned on the [dict get $planned $name]"
    }
    set wanted_layer [expr {$edge eq "north" ? $north_pin_layer : $west_pin_layer}]
    if {$edge in {north west} && $layer ne $wanted_layer} {
        fail "pin $name is on $layer, planned on $wanted_layer"
    }
}
foreach edge {north west} {
    set names [lmap entry [lsort -real -index 0 [dict get $found_order $edge]] {lindex $entry 1}]
    if {$names ne [dict get $planned_order $edge]} {
        set index 0
        while {$index < [llength $names] && [lindex $names $index] eq [lindex [dict get $planned_order $edge] $index]} {
            incr index
        }
        fail "$edge pin order departs from $pin_order_file at position [expr {$index + 1}]\
              ([lindex $names $index], planned [lindex [dict get $planned_order $edge] $index])"
    }
}
foreach name [dict keys $planned] {
    if {![dict exists $lef_shapes $name]} {
        fail "pin $name of $pin_order_file is not in the abstract"
    }
}

# ------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------

# Every metal of the block is obstructed over the whole outline, so the
# parent routes nothing inside it
set covered [dict create]
foreach box [$master getObstructions] {
    lassign [shape $box] layer x1 y1 x2 y2
    if {$x1 <= $tolerance && $y1 <= $tolerance && $x2 >= $width - $tolerance && $y2 >= $height - $tolerance} {
        dict set covered $layer 1
    }
}
set metals {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach layer $metals {
    if {![dict exists $covered $layer]} {
        fail "$layer is not obstructed over the outline"
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set signal_pins 0
dict for {name entry} $lef_shapes {
    if {[lindex $entry 1] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {[llength $failures]} {
    puts "check_lef: FAIL, [llength $failures] problems in $::env(CHECK_LEF)"
    exit 1
}
puts "check_lef: PASS, $signal_pins signal pins and [expr {[dict size $lef_shapes] - $signal_pins}] supply pins\
      as in the database (within $tolerance um) and $pin_order_file, $width x $height um,\
      [join $metals {, }] obstructed over the outline"
