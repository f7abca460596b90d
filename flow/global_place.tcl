# ------------------------------------------------------------------
# global_place.tcl  Port buffers, global placement and scan chains
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage $build_dir/pdn.odb
read_constraints func

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

buffer_ports -inputs -outputs

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Clock port behind a clock net, through clock gates and buffers
proc clock_source {net} {
    global clock_source_of
    if {[info exists clock_source_of($net)]} {
        return $clock_source_of($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set input [$inst findITerm CLK]
            if {$input eq "NULL"} {
                set input [$inst findITerm A]
            }
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set source [clock_source [$input getNet]]
            }
        }
    }
    set clock_source_of($net) $source
    return $source
}

# Flops are ordered in 5 um bands, alternating direction, so that each
# chain covers a compact strip.
set flops_of [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set band [expr {int($y / (5.0 * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    dict lappend flops_of $domain [list $band $key $inst]
}

set clk_flops  [llength [dict get $flops_of clk]]
set hclk_flops [llength [dict get $flops_of hclk]]
# The last chains carry hclk, whose scan ports the SDC times on hclk. Two
# of sixteen chains follow the flop counts (about 700 of 6,800 flops).
set hclk_chains $fabric_scan_chains
set chain_plan [list clk [expr {$scan_chain_count - $hclk_chains}] hclk $hclk_chains]

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set scan_enable   [$block findNet scan_en]
set chain 0
set chain_lengths {}
foreach {domain count} $chain_plan {
    set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 [dict get $flops_of $domain]]] {lindex $entry 2}]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last  [expr {($part + 1) * $total / $count - 1}]
        set members [lrange $ordered $first $last]

        # A chain must not end on a synchronizer's first stage
        if {[string match *stage1* [[lindex $members end] getName]]} {
            set index [expr {[llength $members] - 1}]
            while {$index > 0 && [string match *stage1* [[lindex $members $index] getName]]} {
                incr index -1
            }
            set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
        }

        set port [$block findBTerm "scan_in\[$chain\]"]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$chain"]
            $port connect $previous
        }
        foreach flop $members {
            [$flop findITerm SI] connect $previous
            set output [[$flop findITerm QN] getNet]
            if {$output eq "NULL"} {
                set output [odb::dbNet_create $block "[$flop getName]_scan"]
                [$flop findITerm QN] connect $output
            }
            set previous $output
        }

        # The tie that held scan_out low gives way to a buffer from the last flop.
        # The port keeps its net, because the timer loses track of a port that
        # moves to another net.
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set old_driver ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set old_driver [$iterm getInst]
                $iterm disconnect
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        lassign [[lindex $members end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        while {$old_driver ne ""} {
            set input [$old_driver findITerm A]
            set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $old_driver
            set old_driver ""
            if {$input_net ne "NULL" && [llength [$input_net getBTerms]] == 0 && [llength [$input_net getITerms]] == 1} {
                set old_driver [[lindex [$input_net getITerms] 0] getInst]
                [lindex [$input_net getITerms] 0] disconnect
            }
        }

        lappend chain_lengths [llength $members]
        puts "scan chain $chain: $domain, [llength $members] flops"
        incr chain
    }
}

# The revision cells keep both ties, the unused one being what a metal
# change connects in place of the other, so no tie repair or sweep may
# touch them or their nets
foreach inst [$block getInsts] {
    if {![string match u_ahb.u_rev.u_bit*.u_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

# Ties left without loads by the chains
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
    }
}
global_connect

set chain_file [open $report_dir/scan_chains.txt w]
puts $chain_file "chains $chain"
puts $chain_file "lengths $chain_lengths"
close $chain_file

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

detailed_placement
check_placement

save_stage global_place
