# ------------------------------------------------------------------
# macro_pins.tcl  The macros' LEF pin shapes in block coordinates
# ------------------------------------------------------------------
# The fakeram macros have no layout in the GDS. The sign-off's drc takes
# them as their LEF pins; this writes those pins, "GDSLAYER x1 y1 x2 y2" in
# um a line, so that scripts/drc_undrawn.py can do the same.

read_db $::env(PINS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gds_layer {M1 19 M2 20 M3 30 M4 40 M5 50 M6 60 M7 70 M8 80 M9 90}
set out [open $::env(PINS_OUT) w]
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
        puts stderr "macro_pins: FAIL, [$inst getName] has orientation $orient, which is not handled"
        exit 1
    }
    foreach iterm [$inst getITerms] {
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach shape [$pin getGeometry] {
                set layer [[$shape getTechLayer] getName]
                if {![dict exists $gds_layer $layer]} {
                    puts stderr "macro_pins: FAIL, pin shape on $layer, which has no GDS layer here"
                    exit 1
                }
                if {$orient in {MY R180}} {
                    set x1 [expr {[$box xMax] - [$shape xMax]}]
                    set x2 [expr {[$box xMax] - [$shape xMin]}]
                } else {
                    set x1 [expr {[$box xMin] + [$shape xMin]}]
                    set x2 [expr {[$box xMin] + [$shape xMax]}]
                }
                if {$orient in {MX R180}} {
                    set y1 [expr {[$box yMax] - [$shape yMax]}]
                    set y2 [expr {[$box yMax] - [$shape yMin]}]
                } else {
                    set y1 [expr {[$box yMin] + [$shape yMin]}]
                    set y2 [expr {[$box yMin] + [$shape yMax]}]
                }
                puts $out [format "%d %.4f %.4f %.4f %.4f" [dict get $gds_layer $layer] \
                    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
                    [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
                incr count
            }
        }
    }
}
close $out
puts "macro_pins: $count pin shapes"
