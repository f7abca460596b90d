# ------------------------------------------------------------------
# scan.tcl  Scan chains stitched by placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $backend_threads

read_stage $build_dir/placed.odb
read_constraints func

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------

# Clock port behind a clock net, through buffers, inverters and clock gates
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

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

set flops_of [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops_of $root]} {
        error "scan: [$inst getName] is clocked from '$root'"
    }
    dict lappend flops_of $root $inst
}

# ------------------------------------------------------------------
# Earlier stitching
# ------------------------------------------------------------------

# A database may arrive with chains from an earlier pass. Their scan input
# connections, the buffers that only served them and the ports' drivers are
# removed so that every chain below starts from a clean netlist.
proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Removes buffers and ties whose output reads nothing, walking toward the source
proc sweep_net {net} {
    set block [ord::get_db_block]
    while {$net ne "NULL" && [load_count $net] == 0} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[is_buffer $inst]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set net $input
        } elseif {[string match TIE* $name]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            return
        } else {
            $driver disconnect
            odb::dbNet_destroy $net
            return
        }
    }
}

set loose {}
dict for {domain flops} $flops_of {
    foreach flop $flops {
        set input [$flop findITerm SI]
        if {[$input getNet] ne "NULL"} {
            lappend loose [[$input getNet] getName]
            $input disconnect
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match DLL* [[$inst getMaster] getName]] && [string match scan_lockup* [$inst getName]]} {
        set output [[$inst findITerm Q] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            lappend loose [$output getName]
        }
    }
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $port_net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$input ne "NULL"} {
                lappend loose [$input getName]
            }
        } elseif {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        } else {
            $driver disconnect
        }
    }
}
foreach name [lsort -unique $loose] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        sweep_net $net
    }
}

# ------------------------------------------------------------------
# Chain plan
# ------------------------------------------------------------------

# Flops are grouped by the clock net that they share before the tree is
# built, which keeps a chain from stepping between gated and free branches
# at every link and so saves hold buffers on the scan inputs. Groups follow
# each other by centre, south to north, and inside a group flops are taken
# in horizontal bands of alternating direction.
proc placement_order {flops} {
    global dbu scan_band_height
    set members [dict create]
    set sum_y [dict create]
    foreach flop $flops {
        set net [[[$flop findITerm CLK] getNet] getName]
        dict lappend members $net $flop
        lassign [$flop getLocation] x y
        dict incr sum_y $net $y
    }
    set groups [lsort -integer -index 0 [lmap net [dict keys $members] {
        list [expr {[dict get $sum_y $net] / [llength [dict get $members $net]]}] $net
    }]]
    set order {}
    foreach group $groups {
        set keyed {}
        foreach flop [dict get $members [lindex $group 1]] {
            set box [$flop getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set band [expr {int($y / ($scan_band_height * $dbu))}]
            lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
        }
        lappend order {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    }
    return $order
}

proc split_evenly {items count} {
    set total [llength $items]
    set parts {}
    for {set part 0} {$part < $count} {incr part} {
        lappend parts [lrange $items [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    }
    return $parts
}

set core_order [placement_order [dict get $flops_of clk]]
set fabric_order [placement_order [dict get $flops_of hclk]]
set core_count [llength $core_order]
set fabric_count [llength $fabric_order]
set flop_count [expr {$core_count + $fabric_count}]
set even_length [expr {($flop_count + $scan_chain_count - 1) / $scan_chain_count}]

# Whole chains per domain, unless that makes the longest chain more than
# the margin above an even split
set best_length $flop_count
set fabric_chains 0
for {set count 1} {$count < $scan_chain_count} {incr count} {
    set longest [expr {max(($core_count + $scan_chain_count - $count - 1) / ($scan_chain_count - $count), ($fabric_count + $count - 1) / $count)}]
    if {$longest < $best_length} {
        set best_length $longest
        set fabric_chains $count
    }
}
if {$fabric_count > 0 && $best_length <= $even_length * (1.0 + $scan_balance_margin)} {
    set chains [concat [split_evenly $core_order [expr {$scan_chain_count - $fabric_chains}]] \
                       [split_evenly $fabric_order $fabric_chains]]
} else {
    set chains [split_evenly [concat $core_order $fabric_order] $scan_chain_count]
}

# A chain may not end, or enter a lockup latch, on a synchronizer's first
# stage, because its output would then reach a port or a latch in every mode.
# Such a flop trades places with the nearest earlier flop of its domain.
proc domain_of {flop} {
    return [clock_root [[$flop findITerm CLK] getNet]]
}

proc guard_exit {members index} {
    global sync_first_stage
    set flop [lindex $members $index]
    if {![string match $sync_first_stage [$flop getName]]} {
        return $members
    }
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
        set candidate [lindex $members $other]
        if {[domain_of $candidate] eq [domain_of $flop] && ![string match $sync_first_stage [$candidate getName]]} {
            set members [lreplace $members $other $other $flop]
            return [lreplace $members $index $index $candidate]
        }
    }
    error "scan: no flop can follow [$flop getName] at a chain exit"
}

set guarded {}
foreach members $chains {
    for {set index 0} {$index < [llength $members]} {incr index} {
        set last [expr {$index == [llength $members] - 1}]
        if {$last || [domain_of [lindex $members $index]] ne [domain_of [lindex $members [expr {$index + 1}]]]} {
            set members [guard_exit $members $index]
        }
    }
    lappend guarded $members
}
set chains $guarded

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc pin_location {bterm} {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "scan: [$bterm getName] has no pin shape"
}

set core_box [$block getCoreArea]
proc inside_core {x y} {
    global core_box
    set x [expr {max([$core_box xMin], min($x, [$core_box xMax] - 2000))}]
    set y [expr {max([$core_box yMin], min($y, [$core_box yMax] - 2000))}]
    return [list $x $y]
}

set lockup_master_object [$db findMaster $lockup_master]
set buffer_master_object [$db findMaster $scan_buffer_master]

set chain_file [open $build_dir/scan_chains.txt w]
set lengths {}
set lockup_count 0
set chain 0
foreach members $chains {

    # Chain input through a buffer beside the port, since the RTL leaves
    # scan_in unread and the port buffering skipped it
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $port_net
    }
    set previous ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            set previous [[[$iterm getInst] findITerm Y] getNet]
            break
        }
    }
    if {$previous eq ""} {
        set buffer [odb::dbInst_create $block $buffer_master_object "scan_in_buffer_$chain"]
        [$buffer findITerm A] connect $port_net
        set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$buffer findITerm Y] connect $previous
        place_near $buffer {*}[inside_core {*}[pin_location $port]]
    }

    set lines {}
    set lockups 0
    set domains {}
    for {set index 0} {$index < [llength $members]} {incr index} {
        set flop [lindex $members $index]
        set domain [domain_of $flop]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        [$flop findITerm SI] connect $previous
        lappend lines "flop [$flop getName]"
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }

        # Lockup latch where the next flop is in the other domain. It is
        # open while the launching clock is low, so the capturing clock
        # sees the launching flop's old value for half a period more.
        set next [lindex $members [expr {$index + 1}]]
        if {$next ne "" && [domain_of $next] ne $domain} {
            set latch [odb::dbInst_create $block $lockup_master_object "scan_lockup_$lockup_count"]
            [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "scan_lockup_${lockup_count}_q"]
            [$latch findITerm Q] connect $previous
            place_near $latch {*}[$flop getLocation]
            lappend lines "lockup scan_lockup_$lockup_count $domain"
            incr lockups
            incr lockup_count
        }
    }

    # Chain output through a buffer beside the port
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set buffer [odb::dbInst_create $block $buffer_master_object "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    place_near $buffer {*}[inside_core {*}[pin_location $port]]

    set length [llength $members]
    lappend lengths $length
    puts $chain_file "chain $chain length $length inversions $length lockups $lockups domains [join $domains ,]"
    foreach line $lines {
        puts $chain_file "  $line"
    }
    puts [format "scan chain %2d: %4d flops, %d lockup, %s" $chain $length $lockups [join $domains ,]]
    incr chain
}
close $chain_file
puts "scan: $flop_count flops ($core_count clk, $fabric_count hclk) in $chain chains of\
      [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockup_count lockup latches"

# Ties left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [load_count $net] == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
global_connect

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

# Case analysis holds the scan enable constant in both modes, and the
# resizer leaves a constant net unbuffered. The case is lifted here so that
# its 2,000 loads get a buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

save_stage scan
write_verilog $build_dir/scan.v
