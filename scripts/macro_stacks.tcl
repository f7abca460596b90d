# ------------------------------------------------------------------
# macro_stacks.tcl  Supply shapes over the macros, for macro_stacks.py
# ------------------------------------------------------------------
# Writes every VDD and VSS special shape on M4 to M8 and V4 to V8 (via
# boxes expanded) that touches a macro's footprint, one rectangle a line:
# "shape NET LAYER x1 y1 x2 y2" in database units, after "macro NAME x1 y1
# x2 y2" lines for the footprints.

read_db $::env(STACK_DB)
set block [ord::get_db_block]
set layers {M4 M5 M6 M7 M8 V4 V5 V6 V7 V8}
set out [open $::env(STACK_OUT) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc touches {boxes x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box a b c d
        if {$x2 >= $a && $x1 <= $c && $y2 >= $b && $y1 <= $d} { return 1 }
    }
    return 0
}
set count 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                foreach box [[$shape getBlockVia] getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ni $layers} continue
                    set x1 [expr {$x + [$box xMin]}]
                    set y1 [expr {$y + [$box yMin]}]
                    set x2 [expr {$x + [$box xMax]}]
                    set y2 [expr {$y + [$box yMax]}]
                    if {![touches $boxes $x1 $y1 $x2 $y2]} continue
                    puts $out "shape $net_name $layer $x1 $y1 $x2 $y2"
                    incr count
                }
            } else {
                set layer [[$shape getTechLayer] getName]
                if {$layer ni $layers} continue
                if {![touches $boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
                puts $out "shape $net_name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                incr count
            }
        }
    }
}
close $out
puts "macro_stacks: $count shapes over [llength $boxes] macros"
