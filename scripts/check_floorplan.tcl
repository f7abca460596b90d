# ------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ------------------------------------------------------------------

source flow/setup.tcl

set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_DB)

set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures 0
set tolerance 0.1

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

proc pass {message} {
    puts "ok    $message"
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc box_of {rect} {
    return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}

proc near {a b} {
    global tolerance
    return [expr {abs($a - $b) <= $tolerance}]
}

set core [box_of [$block getCoreArea]]
set die  [box_of [$block getDieArea]]
lassign $core core_left core_bottom core_right core_top
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set half_line   [expr {($core_left + $core_right) / 2}]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $core_aspect) > $aspect_margin} {
    fail [format "aspect %.4f, planned %.2f" $aspect $core_aspect]
} else {
    pass [format "aspect %.4f" $aspect]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$stage eq "floorplan" && abs($utilization - $core_utilization) > $utilization_margin} {
    fail [format "utilization %.2f%% at floorplan, planned %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
} else {
    pass [format "utilization %.2f%% at %s" [expr {100 * $utilization}] $stage]
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set macro_insts {}
foreach {wrapper side orientation} $macro_plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "$wrapper has [llength $found] macros"
        continue
    }
    set inst [lindex $found 0]
    dict set macro_insts $wrapper $inst
    dict set boxes $wrapper [box_of [$inst getBBox]]
    if {[$inst getOrient] ne $orientation} {
        fail "$wrapper is [$inst getOrient], planned $orientation"
    }
}

# Expected sides, each a list of {description condition}
proc side_rules {wrapper side} {
    upvar boxes boxes
    global core_left core_bottom core_right core_top half_line channel_width bank_gap tolerance
    lassign [dict get $boxes $wrapper] x1 y1 x2 y2
    switch $side {
        cluster_view0_south {
            lassign [dict get $boxes u_src1_even] v1x1
            return [list \
                "flush with the south edge" [near $y1 $core_bottom] \
                "a $channel_width um channel from view 1" [near [expr {$v1x1 - $x2}] $channel_width]]
        }
        cluster_view0_north {
            lassign [dict get $boxes u_src0_even] sx1 sy1 sx2 sy2
            return [list "stacked $bank_gap um above u_src0_even" [expr {[near [expr {$y1 - $sy2}] $bank_gap] && [near $x1 $sx1]}]]
        }
        cluster_view1_south {
            return [list \
                "flush with the south edge" [near $y1 $core_bottom] \
                "flush with the east edge" [near $x2 $core_right]]
        }
        cluster_view1_north {
            lassign [dict get $boxes u_src1_even] sx1 sy1 sx2 sy2
            return [list "stacked $bank_gap um above u_src1_even" [expr {[near [expr {$y1 - $sy2}] $bank_gap] && [near $x1 $sx1]}]]
        }
        west_half_northeast {
            return [list \
                "flush with the north edge" [near $y2 $core_top] \
                "against the middle of the core" [expr {$x2 <= $half_line + $tolerance && $x2 >= $half_line - 1.0}]]
        }
        west_half_south {
            return [list \
                "flush with the south edge" [near $y1 $core_bottom] \
                "in the west half" [expr {$x2 <= $half_line}]]
        }
    }
    return [list "a known side" 0]
}

foreach {wrapper side orientation} $macro_plan {
    if {![dict exists $boxes $wrapper]} continue
    set good 1
    foreach {description condition} [side_rules $wrapper $side] {
        if {!$condition} {
            fail "$wrapper is not $description ([format {%.3f %.3f %.3f %.3f} {*}[dict get $boxes $wrapper]])"
            set good 0
        }
    }
    lassign [dict get $boxes $wrapper] x1 y1 x2 y2
    if {$x1 < $core_left - 1e-6 || $y1 < $core_bottom - 1e-6 || $x2 > $core_right + 1e-6 || $y2 > $core_top + 1e-6} {
        fail "$wrapper lies outside the core"
        set good 0
    }
    if {$good} {
        pass "$wrapper $side $orientation"
    }
}

# Overlaps between macros, and standard cells inside a halo
set wrappers [dict keys $boxes]
foreach first $wrappers {
    lassign [dict get $boxes $first] ax1 ay1 ax2 ay2
    foreach second $wrappers {
        if {[string compare $first $second] >= 0} continue
        lassign [dict get $boxes $second] bx1 by1 bx2 by2
        if {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6} {
            fail "$first overlaps $second"
        }
    }
}

set intruders [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_of [$inst getBBox]] cx1 cy1 cx2 cy2
    dict for {wrapper box} $boxes {
        lassign $box x1 y1 x2 y2
        if {$cx1 < $x2 + $macro_halo - 1e-3 && $cx2 > $x1 - $macro_halo + 1e-3 &&
            $cy1 < $y2 + $macro_halo - 1e-3 && $cy2 > $y1 - $macro_halo + 1e-3} {
            dict lappend intruders $wrapper [$inst getName]
        }
    }
}
dict for {wrapper names} $intruders {
    fail "[llength $names] cells inside the $macro_halo um halo of $wrapper, such as [lindex $names 0]"
}
if {[dict size $intruders] == 0} {
    pass "no cell inside a macro halo"
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

lassign $die die_left die_bottom die_right die_top
set planned [dict create]
set north_order {}
foreach group [read_pin_order $pin_order_file] {
    lassign $group edge name pins
    foreach pin $pins {
        dict set planned $pin $edge
        if {$edge eq "north"} {
            lappend north_order $pin
        }
    }
}

set north_found {}
set pin_failures 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    lassign [box_of $box] x1 y1 x2 y2
    if {[near $y2 $die_top]} {
        set edge north
    } elseif {[near $x1 $die_left]} {
        set edge west
    } elseif {[near $x2 $die_right]} {
        set edge east
    } else {
        set edge south
    }
    if {![dict exists $planned $name]} {
        fail "pin $name is not in the pin order"
        incr pin_failures
    } elseif {[dict get $planned $name] ne $edge} {
        fail "pin $name is on the $edge edge, planned [dict get $planned $name]"
        incr pin_failures
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]} {
                fail "pin $name is on [[$shape getTechLayer] getName]"
                incr pin_failures
            }
        }
    }
    if {$edge eq "north"} {
        lappend north_found [list [expr {($x1 + $x2) / 2}] $name]
    }
}
set north_names [lmap entry [lsort -real -index 0 $north_found] {lindex $entry 1}]
if {$north_names ne $north_order} {
    fail "north pin order differs from $pin_order_file"
    incr pin_failures
}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {[dict size $planned] != $signal_pins} {
    fail "pin order lists [dict size $planned] pins, the block has $signal_pins"
    incr pin_failures
}
if {$pin_failures == 0} {
    pass "[dict size $planned] pins on their edges, north order as planned"
}

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

set highest_signal [lindex $signal_layers 1]
if {[[$tech findLayer $highest_signal] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]
    || [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel] < 1
    || [[$tech findLayer [lindex $clock_layers 1]] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
    fail "signal layers $signal_layers, clock layers $clock_layers reach above M7"
} elseif {$supply_layers ne {M8 M9}} {
    fail "supply straps on $supply_layers, planned on M8 and M9"
} else {
    pass "signals on [join $signal_layers -], supply straps on [join $supply_layers { and }]"
}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set exempt {}
set file [open $build_dir/synth/scan_exempt.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
        lappend exempt $name
    }
}
close $file
foreach name $exempt {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "scan-exempt flop $name is missing"
        continue
    }
    set data [[$inst findITerm D] getNet]
    if {![string match u_reset_sync.* $name] && ($data eq "NULL" || [$data getName] ne "rst_n")} {
        fail "scan-exempt flop $name is not a reset synchronizer stage"
    }
}

# Spare flops are scan cells that no chain takes (specification 7.4)
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_g* [$inst getName]]} continue
    if {[string match $scan_flop_pattern $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain_flops [$inst getName]
    }
}
set stray {}
foreach name $plain_flops {
    if {$name ni $exempt} {
        lappend stray $name
    }
}
if {[llength $stray]} {
    fail "[llength $stray] flops are not scan flops, such as [lindex $stray 0]"
} else {
    pass "[llength $scan_flops] scan flops, [llength $plain_flops] reset synchronizer flops"
}

# Chains are traced from each scan_in port through SI pins to scan_out
set stitched 0
foreach flop $scan_flops {
    if {[[$flop findITerm SI] getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched == 0} {
    if {$stage eq "placed"} {
        fail "scan chains are not stitched"
    } else {
        pass "scan chains not stitched yet at $stage"
    }
} else {
    set chains 0
    set lengths {}
    set seen [dict create]
    for {set index 0} {$index < $scan_chain_count} {incr index} {
        set length 0
        set reached 0
        set visited [dict create]
        # Repair may buffer a link, so buffers and inverters are followed too
        set pending [list [[$block findBTerm "scan_in\[$index\]"] getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {[dict exists $visited [$net getName]]} continue
            dict set visited [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$index\]"} {
                    set reached 1
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    dict set seen [$inst getName] 1
                    incr length
                    set output [[$inst findITerm QN] getNet]
                } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                } else {
                    continue
                }
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
        if {$reached && $length > 0} {
            incr chains
            lappend lengths $length
        } else {
            fail "chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
        }
    }
    if {[dict size $seen] != [llength $scan_flops]} {
        fail "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops are on no chain"
    }
    if {$chains == $scan_chain_count} {
        pass "$chains chains, lengths [lsort -integer $lengths]"
    }
}

# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

if {$stage eq "placed"} {
    dict for {region box} [floorplan_regions] {
        set value [region_utilization $box]
        if {$region eq "channel" && $value > $channel_max_utilization} {
            fail [format "channel at %.1f%%, limit %.0f%%" [expr {100 * $value}] [expr {100 * $channel_max_utilization}]]
        } else {
            pass [format "%s at %.1f%%" $region [expr {100 * $value}]]
        }
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all passed"
