# ------------------------------------------------------------------
# handoff_chains.tcl  Scan chains of the final database for hand-off
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set output    $::env(HANDOFF_CHAINS)
set shift_sdc $::env(HANDOFF_SHIFT_SDC)

read_db $build_dir/final/$design_name.odb
set block [ord::get_db_block]

proc plain {name} {
    return [string map {\\ {}} $name]
}

# ------------------------------------------------------------------
# Shift protocol
# ------------------------------------------------------------------

# Read from the stand-alone shift constraints, whose values are numbers
set file [open $shift_sdc]
set constraints [read $file]
close $file

set periods {}
foreach clock {clk hclk} {
    if {![regexp -line "^create_clock -name $clock -period (\\S+) " $constraints -> period]} {
        error "handoff_chains: no $clock period in $shift_sdc"
    }
    lappend periods $clock [format %.1f $period]
}
set cases {}
foreach port {scan_en test_mode} {
    if {![regexp -line "^set_case_analysis (\\S+) \\\[get_ports \\{$port\\}\\\]" $constraints -> value]} {
        error "handoff_chains: no case analysis on $port in $shift_sdc"
    }
    lappend cases $port $value
}
if {![regexp -line {^set_input_delay (\S+) .* -max .*\[get_ports \{scan_in\[0\]\}\]} $constraints -> input_budget]
    || ![regexp -line {^set_output_delay (\S+) .* -max .*\[get_ports \{scan_out\[0\]\}\]} $constraints -> output_budget]} {
    error "handoff_chains: no scan port budgets in $shift_sdc"
}

# ------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------

# Clock port behind a clock net, through the tree's buffers and clock gates
proc clock_root {net} {
    global root_of
    if {[info exists root_of($net)]} {
        return $root_of($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {$root ne "" || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set root [clock_root [$input getNet]]
                break
            }
        }
    }
    set root_of($net) $root
    return $root
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ------------------------------------------------------------------
# Chains, traced from each scan_out back to its scan_in
# ------------------------------------------------------------------

# Each stage is {kind name master inverts}. Hold buffers on a link are
# followed; an inverter would count as a stage of its own.
proc trace_chain {index} {
    set block [ord::get_db_block]
    set start "scan_in\[$index\]"
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set stages {}
    while 1 {
        if {$net eq "NULL"} {
            error "handoff_chains: chain $index is broken"
        }
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $start] >= 0} {
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "handoff_chains: [$net getName] on chain $index has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$driver getMTerm] getName]
        if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
            lappend stages [list flop [$inst getName] $master [expr {$pin eq "QN"}]]
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match DLL* $master]} {
            lappend stages [list lockup [$inst getName] $master 0]
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            lappend stages [list inverter [$inst getName] $master 1]
            set net [[$inst findITerm A] getNet]
        } else {
            error "handoff_chains: [$inst getName] ($master) sits on chain $index"
        }
    }
    return [lreverse $stages]
}

set chains {}
set flop_total 0
set lockup_total 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set stages [trace_chain $index]
    lappend chains $stages
    foreach stage $stages {
        switch [lindex $stage 0] {
            flop   { incr flop_total }
            lockup { incr lockup_total }
        }
    }
}

# Spare flops are scan cells off the chains, with SE and SI tied low
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
        if {[string match spare_g* [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
}
if {$scan_flops != $flop_total} {
    error "handoff_chains: $flop_total flops on chains, the database has $scan_flops scan flops"
}

# ------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------

set file [open $output w]
puts $file "# Generated by flow/handoff_chains.tcl (make chains) from the final database; do not edit"
puts $file "protocol test_mode [dict get $cases test_mode]"
puts $file "protocol scan_en [dict get $cases scan_en] shift"
puts $file "protocol scan_en 0 capture"
dict for {clock period} $periods {
    puts $file "protocol clock $clock period_ps $period rising"
}
# Both resets stay high through shift, as in the shift simulation
puts $file "protocol resets rst_n 1 hresetn 1"
puts $file "protocol scan_in budget_ps [format %.1f $input_budget]"
puts $file "protocol scan_out budget_ps [format %.1f $output_budget]"
puts $file "chains $scan_chain_count flops $flop_total lockups $lockup_total"

set index 0
foreach stages $chains {
    set inversions 0
    foreach stage $stages {
        incr inversions [lindex $stage 3]
    }
    set length 0
    set lockups 0
    set domains {}
    set lines {}
    set before 0
    foreach stage $stages {
        lassign $stage kind name master inverts
        set clock_pin [[$block findInst $name] findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set domain [clock_root [$clock_pin getNet]]
            if {$domain ni $domains} {
                lappend domains $domain
            }
        }
        switch $kind {
            flop {
                incr length
                set after [expr {$inversions - $before}]
                lappend lines "  flop [plain $name] $master inverts $inverts load [expr {$before % 2}] unload [expr {$after % 2}]"
            }
            lockup {
                incr lockups
                lappend lines "  lockup [plain $name] $master inverts 0 clock $domain"
            }
            inverter {
                lappend lines "  inverter [plain $name] $master inverts 1"
            }
        }
        incr before $inverts
    }
    puts $file "chain $index scan_in scan_in\[$index\] scan_out scan_out\[$index\] clock [lindex $domains 0]\
                length $length inversions $inversions lockups $lockups domains [join $domains ,]"
    foreach line $lines {
        puts $file $line
    }
    incr index
}
close $file
puts "handoff_chains: $scan_chain_count chains, $flop_total flops, $lockup_total lockup latches, $spare_flops spare flops off the chains"
