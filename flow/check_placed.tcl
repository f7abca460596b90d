# ------------------------------------------------------------------
# check_placed.tcl  Constraint, macro and supply checks for CI
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# An object query in the SDC that finds nothing stops the check
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [unchecked_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            fail "SDC: COMMAND $args matches nothing"
        }
        return $found
    }]
}

set mode $::env(CHECK_MODE)
read_constraints $mode

# The shift mode holds the clock gates open through SE, which OpenSTA does
# not propagate, so only func is held to a clean check_setup.
if {$mode eq "func"} {
    sta::with_output_to_variable unconstrained {
        check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    }
    set lines [lsearch -all -inline -not [split [string trim $unconstrained] \n] ""]
    if {[llength $lines]} {
        fail "$mode: check_setup reports [llength $lines] lines, first: [lindex $lines 0]"
    }
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
}

if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 5} {
                puts "      [$inst getName]/[[$iterm getMTerm] getName] unconnected"
            }
        }
    }
}
if {$open_supplies} {
    fail "$open_supplies supply pins unconnected"
}

if {$failures} {
    puts "check_placed: $failures failures"
    exit 1
}
puts "check_placed: all passed"
