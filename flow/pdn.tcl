# ------------------------------------------------------------------
# pdn.tcl  Rails, M8 and M9 straps and macro connections
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage $build_dir/floorplan.odb

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------

# Strap width and pitch follow from the 3% budget, 21 mV a rail at TT. The
# block is taken at 60 mW, 86 mA at 0.7 V or 4.9 nA/um2, fed once every 50 um
# per rail, so each feed point carries 12 mA. At 0.4 ohm/sq, 1.6 um M9 straps
# every 5.4 um per net act as 1.35 ohm/sq north-south and 0.4 um M8 straps
# every 2.16 um per net as 2.16 ohm/sq east-west, 1.71 ohm/sq on average.
# That sheet drops 12 mA x 1.71 / 2pi x ln(50 um / 1 um), about 13 mV. The M1
# and M2 rails between M9 straps add 0.2 mV and a via stack about 0.7 mV, so
# a rail is near 14 mV (2.0%) before the macros' own share.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing -offset $strap_offset

# The V6 and V8 arrays break the deck's cut spacing at pdngen's own pitch
add_pdn_connect -grid core -layers {M1 M2}
# Each rail meets an M9 strap through a stack of at most two cuts a layer.
# Stacks as wide as the 1.6 um strap blocked the M3 to M7 tracks under every
# strap and left 17,779 M3 shorts in detailed routing.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_rows 1 -max_columns 2

# The M8 straps stand in a grid of their own, because inside the rail grid
# pdngen lands the rail stacks on M8 and leaves the rails between M8 straps
# open (PDN-0179). Each M8 strap is centred on a rail of its own net, the
# offset and spacing counting from strap centres and rails alternating every
# 0.27 um, and is narrow enough that the other net's stacks pass beside it.
define_pdn_grid -name upper -voltage_domains CORE

add_pdn_stripe -grid upper -layer M8 -width $cross_width -pitch $cross_pitch -spacing $cross_spacing \
    -offset $cross_offset -starts_with POWER
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# ------------------------------------------------------------------
# Macro connections
# ------------------------------------------------------------------

# The SRAM supply stripes run east-west on M4 and meet every M9 strap that
# crosses the macro. A macro grid defined with the others makes pdngen cut the
# M8 straps at every macro, which leaves the bank cluster and the north strip
# as an island, so the macros are joined in a second pass over the straps
# already built.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name built -existing
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -grid_over_boundary
# The stack from an SRAM's M4 stripe (96 nm tall) to a 1.6 um M9 strap left
# pads on M5 to M7 as wide as the strap and one cut tall: wrong-way shapes
# that break the deck's maximum widths across the preferred direction (M5.W.2
# 480 nm, M6.W.2 640 nm, M7.W.2 640 nm; 21 M7.W.2 markers over u_src1_odd in
# DRC seeds 2 and 3 of run 13). Four cuts a crossing keep each pad near 0.4 um.
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114} -max_rows 1 -max_columns 4

pdngen

# ------------------------------------------------------------------
# Stacks at straps over a macro's edge
# ------------------------------------------------------------------

# pdngen centres its four cuts on the strap, so a strap that overhangs a
# bank's edge gets no stack. Each such crossing takes the stack of the
# nearest strap of the same net over the same macro, at the overhanging
# strap's own centre, so that its M5 to M9 shapes stand exactly as pdngen
# draws them on every other strap: the vias at the macro's M4 stripes and the
# DRCFILL patches that pdngen adds on M5, M6 and M8 between them. The strap's
# own M8 to M9 arrays are not copied again. Run 17 moved whole stacks to the
# middle of the overlap instead, which put a second V8 array across the
# strap's own, left the M5 and M6 pads without their patches and the M9 pad
# beside the strap (540 and 599 markers in DRC seeds 2 and 3).
# The stack's M4 pad is as wide as the strap; where that would run past the
# end of the stripe, the stack takes a copy of the M4 to M5 via whose M4 pad
# ends 20 nm past its cuts, inside the stripe. Where the stripe ends under
# the strap, the stack moves inwards until its cuts and pads are on the
# stripe, and its M9 pad narrows by as much. A crossing with no room for a
# stack gets none and is reported.
# The edge that carries the bank's pins is left without: stacks there block
# the M5 access to the pins, and the router stopped at 83 violations it
# could not clear (run 17a).
set block [ord::get_db_block]
set added_stacks 0
set short_vias [dict create]
# A copy of a via with its M4 pad 20 nm past its cuts, or its M9 pad
# narrowed by the given amount on each side
proc pdn_short_via {block via layer trim} {
    global short_vias
    set name "[$via getName]_${layer}_$trim"
    if {[dict exists $short_vias $name]} { return [dict get $short_vias $name] }
    set params [$via getViaParams]
    if {$layer eq "M4"} {
        $params setXBottomEnclosure 20
    } else {
        $params setXTopEnclosure [expr {[$params getXTopEnclosure] - $trim}]
    }
    set short [odb::dbVia_create $block $name]
    $short setViaParams $params
    dict set short_vias $name $short
    return $short
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue

    # Pin edge, from the side of the macro's centre that its signal pins lie on
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_sum 0.0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach shape [$pin getGeometry] {
                set shape_x [expr {([$shape xMin] + [$shape xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
                set pin_sum [expr {$pin_sum + ([$inst getOrient] in {MY R180} ? -$shape_x : $shape_x)}]
            }
        }
    }
    set pins_west [expr {$pin_sum < 0}]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]

        # Extent of the macro's M4 stripes of this net
        set pin_left  1e12
        set pin_right -1e12
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne $net} continue
            foreach pin [[$iterm getMTerm] getMPins] {
                foreach shape [$pin getGeometry] {
                    if {[[$shape getTechLayer] getName] ne "M4"} continue
                    set box [$inst getBBox]
                    if {[$inst getOrient] in {MY R180}} {
                        set left [expr {[$box xMax] - [$shape xMax]}]
                        set right [expr {[$box xMax] - [$shape xMin]}]
                    } else {
                        set left [expr {[$box xMin] + [$shape xMin]}]
                        set right [expr {[$box xMin] + [$shape xMax]}]
                    }
                    set pin_left  [expr {min($pin_left, $left)}]
                    set pin_right [expr {max($pin_right, $right)}]
                }
            }
        }
        if {$pin_left > $pin_right} continue
        set bottom [[$inst getBBox] yMin]
        set top    [[$inst getBBox] yMax]

        # M9 straps over the stripes, whole or in part
        set whole {}
        set partial {}
        foreach swire [$net getSWires] {
            foreach strap [$swire getWires] {
                if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M9"} continue
                if {[$strap xMax] <= $pin_left || [$strap xMin] >= $pin_right} continue
                if {[$strap xMin] >= $pin_left && [$strap xMax] <= $pin_right} {
                    lappend whole $strap
                } else {
                    lappend partial $strap
                }
            }
        }

        foreach strap $partial {
            set centre [expr {([$strap xMin] + [$strap xMax]) / 2}]
            if {($centre < $centre_x) == $pins_west} {
                puts [format "pdn: no stack at the pin edge of %s, %s strap at x = %.3f um" \
                    [$inst getName] $net_name [expr {$centre / 1000.0}]]
                continue
            }
            set model ""
            foreach other $whole {
                set distance [expr {abs(([$other xMin] + [$other xMax]) / 2 - $centre)}]
                if {$model eq "" || $distance < $model_distance} {
                    set model $other
                    set model_distance $distance
                }
            }
            set model_centre [expr {([$model xMin] + [$model xMax]) / 2}]

            # The model's stacks: the rows where an M4 to M5 via meets the stripes
            set rows {}
            set vias {}
            set patches {}
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape isVia]} {
                        lassign [$shape getViaXY] via_x via_y
                        if {$via_x != $model_centre || $via_y < $bottom || $via_y > $top} continue
                        lappend vias [list $swire $shape $via_y]
                        if {[[[$shape getBlockVia] getBottomLayer] getName] eq "M4"} {
                            lappend rows $via_y
                        }
                    } elseif {[$shape getWireShapeType] eq "DRCFILL"} {
                        if {[$shape xMin] < [$model xMin] || [$shape xMax] > [$model xMax]} continue
                        lappend patches [list $swire $shape]
                    }
                }
            }

            # Room on the stripe. The stack stands at the strap's centre
            # unless its cuts and M5 to M8 pads, or an M4 pad 20 nm past the
            # cuts, would leave the stripe: then it moves inwards just enough,
            # and its M9 pad narrows by as much so that it stays on the strap.
            set half 0
            foreach entry $vias {
                lassign $entry swire shape via_y
                if {$via_y ni $rows} continue
                foreach box [[$shape getBlockVia] getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer in {M4 M9}} continue
                    set half [expr {max($half, -[$box xMin], [$box xMax])}]
                    if {$layer eq "V4"} { set half [expr {max($half, -[$box xMin] + 20, [$box xMax] + 20)}] }
                }
            }
            set x [expr {min(max($centre, $pin_left + $half), $pin_right - $half)}]
            set trim [expr {abs($x - $centre)}]
            set fits [expr {$x - $half >= $pin_left && $x + $half <= $pin_right && $trim <= 200}]
            set copies {}
            foreach entry $vias {
                lassign $entry swire shape via_y
                if {$via_y ni $rows} continue
                set via [$shape getBlockVia]
                foreach box [$via getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer eq "M4" && ($x + [$box xMin] < $pin_left || $x + [$box xMax] > $pin_right)} {
                        set via [pdn_short_via $block $via M4 0]
                    }
                    if {$layer eq "M9" && $trim > 0} {
                        set via [pdn_short_via $block $via M9 $trim]
                    }
                }
                lappend copies [list $swire $via $via_y]
            }
            set dx [expr {$x - $model_centre}]
            set row_patches {}
            foreach entry $patches {
                lassign $entry swire shape
                set inside 0
                foreach row $rows {
                    if {$row >= [$shape yMin] && $row <= [$shape yMax]} { set inside 1 }
                }
                if {!$inside} continue
                if {[$shape xMin] + $dx < $pin_left || [$shape xMax] + $dx > $pin_right} { set fits 0 }
                lappend row_patches $entry
            }
            if {!$fits || [llength $rows] == 0} {
                puts [format "pdn: no stack at %s, %s strap at x = %.3f um: the stack would leave the stripe (%.3f to %.3f um)" \
                    [$inst getName] $net_name [expr {$centre / 1000.0}] \
                    [expr {$pin_left / 1000.0}] [expr {$pin_right / 1000.0}]]
                continue
            }
            foreach entry $copies {
                lassign $entry swire via via_y
                odb::dbSBox_create $swire $via $x $via_y STRIPE
                incr added_stacks
            }
            foreach entry $row_patches {
                lassign $entry swire shape
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [expr {[$shape xMin] + $dx}] [$shape yMin] [expr {[$shape xMax] + $dx}] [$shape yMax] DRCFILL
            }
            puts [format "pdn: %d stacks (%d vias, %d patches) at %s, %s strap at x = %.3f um, stacks at x = %.3f um, copied from x = %.3f um" \
                [llength $rows] [llength $copies] [llength $row_patches] [$inst getName] $net_name \
                [expr {$centre / 1000.0}] [expr {$x / 1000.0}] [expr {$model_centre / 1000.0}]]
        }
    }
}
puts "pdn: $added_stacks vias added at straps over macro edges"

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
