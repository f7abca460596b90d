# ------------------------------------------------------------------
# metal_eco_cells.tcl  Every instance's master, place and orientation
# ------------------------------------------------------------------

# One line an instance of CELLS_DB, written to CELLS_LIST:
# NAME MASTER X Y ORIENT, in database units, fill and tap cells included

read_db $::env(CELLS_DB)
set output [open $::env(CELLS_LIST) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $output "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    incr count
}
close $output
puts "metal_eco_cells: $count instances of [file tail $::env(CELLS_DB)]"
