# ------------------------------------------------------------------
# spare_map.tcl  Logic cells, spare groups and macros of a database
# ------------------------------------------------------------------

read_db $::env(SPARE_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(SPARE_MAP) w]

set core [$block getCoreArea]
puts $out [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
        continue
    } elseif {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
        set kind $group
    } else {
        set kind logic
    }
    puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind [$master getName] $x0 $y0 $x1 $y1]
}
close $out
