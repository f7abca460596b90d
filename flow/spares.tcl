# ------------------------------------------------------------------
# spares.tcl  Spare-cell groups and metal revision cells
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage $build_dir/scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------

# One group: the design's own gate types and its only flop type, with two
# tie cells so that no tie carries more than 13 inputs
set group_masters {
    INVx1_ASAP7_75t_L   INVx1_ASAP7_75t_L  BUFx2_ASAP7_75t_L   NAND2x1_ASAP7_75t_L
    NOR2x1_ASAP7_75t_L  AND2x2_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
    AO21x1_ASAP7_75t_L  XNOR2x2_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set tie_master TIELOx1_ASAP7_75t_L

# ------------------------------------------------------------------
# Logic cells and their density
# ------------------------------------------------------------------

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isEndCap] || [$master isFiller]} {
        return 0
    }
    return [expr {![string match TAPCELL* [$master getName]]}]
}

set logic_cells {}
foreach inst [$block getInsts] {
    if {[is_logic $inst]} {
        lappend logic_cells $inst
    }
}

# Tiles of 10 um whose cell area is above the block's mean get the fine grid
set tile [expr {10 * $dbu}]
array set tile_area {}
set total_area 0.0
foreach inst $logic_cells {
    set box [$inst getBBox]
    set key "[expr {([$box xMin] - [$core xMin]) / $tile}],[expr {([$box yMin] - [$core yMin]) / $tile}]"
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {![info exists tile_area($key)]} {
        set tile_area($key) 0.0
    }
    set tile_area($key) [expr {$tile_area($key) + $area}]
    set total_area [expr {$total_area + $area}]
}
set mean_area [expr {$total_area / [array size tile_area]}]

# ------------------------------------------------------------------
# Grid points
# ------------------------------------------------------------------

# Checkerboard lattices: every point lies within the pitch (Manhattan) of a
# lattice point. The coarse pitch leaves 2 um of the 15 um reach for
# legalisation and the group's own spread.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc in_macro {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc lattice {pitch} {
    global core
    set points {}
    set columns [expr {int(([$core xMax] - [$core xMin]) / $pitch) + 1}]
    set rows    [expr {int(([$core yMax] - [$core yMin]) / $pitch) + 1}]
    for {set i 0} {$i <= $columns} {incr i} {
        for {set j 0} {$j <= $rows} {incr j} {
            if {($i + $j) % 2} continue
            set x [expr {[$core xMin] + $pitch / 2 + $i * $pitch}]
            set y [expr {[$core yMin] + $pitch / 2 + $j * $pitch}]
            if {$x < [$core xMax] && $y < [$core yMax]} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

set coarse_pitch [expr {round(13.0 * $dbu)}]
set fine_pitch   [expr {round(9.5 * $dbu)}]

set points {}
foreach point [lattice $coarse_pitch] {
    lassign $point x y
    if {![in_macro $x $y]} {
        lappend points $point
    }
}

# Fine points in dense tiles, where no coarse point is already near
foreach point [lattice $fine_pitch] {
    lassign $point x y
    set key "[expr {($x - [$core xMin]) / $tile}],[expr {($y - [$core yMin]) / $tile}]"
    if {![info exists tile_area($key)] || $tile_area($key) <= $mean_area || [in_macro $x $y]} continue
    set near 0
    foreach other $points {
        lassign $other ox oy
        if {abs($ox - $x) + abs($oy - $y) < $fine_pitch} {
            set near 1
            break
        }
    }
    if {!$near} {
        lappend points $point
    }
}

# Cells left beyond 13 um of every point, beside the macros, get a group of
# their own, farthest first
set reach [expr {13.0 * $dbu}]
set centres {}
set nearest {}
foreach inst $logic_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance 1e12
    foreach point $points {
        lassign $point px py
        set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
    }
    lappend centres [list $x $y]
    lappend nearest $distance
}
while 1 {
    set worst [tcl::mathfunc::max {*}$nearest]
    if {$worst <= $reach} break
    set point [lindex $centres [lsearch -exact -real $nearest $worst]]
    lappend points $point
    lassign $point px py
    set updated {}
    foreach centre $centres distance $nearest {
        lassign $centre x y
        lappend updated [expr {min($distance, abs($px - $x) + abs($py - $y))}]
    }
    set nearest $updated
}

# ------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------

# A flop takes the clock net that most registers within 15 um use, gated
# or not, so that it is balanced with its neighbours and held with them
set registers {}
foreach inst $logic_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL"} {
            set box [$inst getBBox]
            lappend registers [list [$box xMin] [$box yMin] $clock]
        }
    }
}

proc local_clock {x y} {
    global registers dbu
    array set votes {}
    set nearest 1e12
    foreach register $registers {
        lassign $register rx ry net
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set closest $net
        }
        if {$distance <= 15 * $dbu} {
            if {![info exists votes($net)]} {
                set votes($net) 0
            }
            incr votes($net)
        }
    }
    set clock $closest
    set best 0
    foreach net [lsort [array names votes]] {
        if {$votes($net) > $best} {
            set best $votes($net)
            set clock $net
        }
    }
    return $clock
}

set db [ord::get_db]
set spares {}
set group 0
foreach point [lsort -dictionary $points] {
    lassign $point x y
    set prefix [format spare_g%03d $group]
    incr group

    set ties {}
    foreach index {0 1} {
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie$index]
        set net [odb::dbNet_create $block ${prefix}_low$index]
        [$tie findITerm L] connect $net
        lappend ties $net
        lappend spares $tie
    }

    set count 0
    set clock [local_clock $x $y]
    foreach master_name $group_masters {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_[string tolower [lindex [split $master_name _] 0]]_$count]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getName] eq "CLK"} {
                [$inst findITerm CLK] connect $clock
            } else {
                [$inst findITerm [$mterm getName]] connect [lindex $ties [expr {$count % 2}]]
            }
        }
        lappend spares $inst
        incr count
    }
    foreach net $ties {
        $net setDoNotTouch 1
    }

    foreach inst [lrange $spares end-[expr {[llength $group_masters] + 1}] end] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
global_connect

# ------------------------------------------------------------------
# Revision cells
# ------------------------------------------------------------------

# Each bit's two tie cells go beside the read-mux gate that the bit drives,
# so a metal change between them stays short
set revision_cells {}
for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst u_ahb.u_rev.u_bit$bit.u_high]
    set low  [$block findInst u_ahb.u_rev.u_bit$bit.u_low]
    if {$high eq "NULL" || $low eq "NULL"} {
        error "revision bit $bit has lost a tie cell"
    }
    set load ""
    foreach tie [list $high $low] {
        foreach iterm [$tie getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            foreach sink [[$iterm getNet] getITerms] {
                if {[$sink getInst] ne $tie && [$sink isInputSignal]} {
                    set load [$sink getInst]
                }
            }
        }
    }
    if {$load eq ""} {
        error "revision bit $bit drives no gate"
    }
    lassign [$load getLocation] x y
    foreach tie [list $high $low] {
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend revision_cells $tie
    }
}

# ------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------

# Only the new and revision cells move; the rest is locked meanwhile
set moving [concat $spares $revision_cells]
array set is_moving {}
foreach inst $moving {
    set is_moving([$inst getName]) 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_moving([$inst getName])]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Spare flops stay free until the tree is built, since the tree builder
# stops at a dont-touch sink
foreach inst $moving {
    $inst setPlacementStatus FIRM
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# ------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------

# Every logic cell must have a legalised group within 15 um, centre to
# centre, Manhattan
array set group_x {}
array set group_y {}
array set group_size {}
foreach inst $spares {
    regexp {^(spare_g[0-9]+)_} [$inst getName] -> group_name
    set box [$inst getBBox]
    if {![info exists group_size($group_name)]} {
        set group_x($group_name) 0.0
        set group_y($group_name) 0.0
        set group_size($group_name) 0
    }
    set group_x($group_name) [expr {$group_x($group_name) + ([$box xMin] + [$box xMax]) / 2.0}]
    set group_y($group_name) [expr {$group_y($group_name) + ([$box yMin] + [$box yMax]) / 2.0}]
    incr group_size($group_name)
}
set centres {}
foreach group_name [array names group_size] {
    lappend centres [list [expr {$group_x($group_name) / $group_size($group_name)}] \
                          [expr {$group_y($group_name) / $group_size($group_name)}]]
}
set farthest 0.0
foreach inst $logic_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance 1e12
    foreach centre $centres {
        lassign $centre gx gy
        set distance [expr {min($distance, abs($gx - $x) + abs($gy - $y))}]
    }
    set farthest [expr {max($farthest, $distance)}]
}

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set spare_area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares: %d groups, %d cells, %.1f um2, %.2f%% of %.1f um2 of logic, farthest logic cell %.2f um" \
    $group [llength $spares] $spare_area [expr {100.0 * $spare_area * $dbu * $dbu / $total_area}] \
    [expr {$total_area / $dbu / $dbu}] [expr {$farthest / $dbu}]]
if {$farthest > 15 * $dbu} {
    error "a logic cell lies [expr {$farthest / $dbu}] um from the nearest spare group"
}

save_stage spares
