# ------------------------------------------------------------------
# check_slvt.tcl  SLVT share of the standard cells in a database
# ------------------------------------------------------------------

# Run as: CHECK_DB=build/final/nacrite.odb openroad -no_init -exit scripts/check_slvt.tcl

set limit_pct 35.0

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "check_slvt: FAIL, no database (CHECK_DB)"
    exit 1
}
read_db $::env(CHECK_DB)

# Fill, decap and tap cells carry no logic and are left out of the count
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        puts "check_slvt: FAIL, [$inst getName] has no Vt flavor ($name)"
        exit 1
    }
    dict incr counts $flavor
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
    puts "check_slvt: FAIL, no standard cells in $::env(CHECK_DB)"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "check_slvt: %s, SLVT %d of %d cells (%.1f%%, limit %.0f%%), LVT %d, RVT %d" \
    $verdict [dict get $counts SL] $total $share $limit_pct [dict get $counts L] [dict get $counts R]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
