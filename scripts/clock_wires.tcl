# ------------------------------------------------------------------
# clock_wires.tcl  Each clock net's rule and a digest of its wires
# ------------------------------------------------------------------

# One line a clock net (signal type CLOCK) of CLOCK_WIRES_DB, written to
# CLOCK_WIRES: NAME RULE ENTRIES DIGEST, where DIGEST is the md5 of the
# net's wire encoding (every opcode and datum, in order), or "none" for a
# net without wires. Two databases give equal lines for a net exactly when
# its wires and rule are the same.

package require md5

read_db $::env(CLOCK_WIRES_DB)
set output [open $::env(CLOCK_WIRES) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts $output "[$net getName] $rule 0 none"
    } else {
        set encoding {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            lappend encoding [$wire getOpcode $index] [$wire getData $index]
        }
        puts $output "[$net getName] $rule [$wire length] [md5::md5 -hex $encoding]"
    }
    incr count
}
close $output
puts "clock_wires: $count clock nets of [file tail $::env(CLOCK_WIRES_DB)]"
