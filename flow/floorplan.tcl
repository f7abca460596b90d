# ------------------------------------------------------------------
# floorplan.tcl  Outline, macros, rows, taps, pins and scan flops
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_physical
read_timing
read_verilog $build_dir/synth/$design_name.v
link_design $design_name
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

# SDFHx1 has no pin-compatible plain twin, so each flop is rebuilt under its
# own name. The reset synchronizer flops listed by synthesis stay plain.
set exempt {}
set file [open $build_dir/synth/scan_exempt.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
        lappend exempt $name
    }
}
close $file

set scan_master [$db findMaster $scan_flop_master]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![string match $plain_flop_pattern [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {$name in $exempt} continue
    set clock_net  [[$inst findITerm CLK] getNet]
    set data_net   [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $data_net
    if {$output_net ne "NULL"} {
        [$flop findITerm QN] connect $output_net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped swapped, [llength $exempt] left plain"

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline is frozen with the RTL. It was derived from the synthesized
# area at the planned utilization and aspect, snapped to rows and sites.
lassign $core_size core_width core_height
set core_area [expr {$core_width * $core_height}]

puts [format "outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "outline: core %.3f x %.3f um, aspect %.4f, utilization %.2f%%" \
    $core_width $core_height [expr {$core_width / $core_height}] \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]
set die_right   [expr {$core_right + $core_margin}]
set die_top     [expr {$core_top + $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top] \
    -site $site_name

source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Track grid of a layer in the direction along an edge
proc track_grid {layer_name axis} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set dbu [$block getDefUnits]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

# Finds the macro behind a wrapper instance
proc macro_of {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros found behind $wrapper"
    }
    return [lindex $found 0]
}

proc macro_size {wrapper} {
    set master [[macro_of $wrapper] getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [macro_size u_src0_even] bank_width bank_height
lassign [macro_size u_depth] depth_width depth_height

# Bank cluster, flush south and east, with the channel between the views
set view1_left  [expr {$core_right - $bank_width}]
set view0_left  [expr {$view1_left - $channel_width - $bank_width}]
set lower_row   $core_bottom
set upper_row   [expr {$core_bottom + $bank_height + $bank_gap}]
set half_line   [expr {$core_left + $core_width / 2}]

set macro_location [dict create \
    u_src0_even  [list $view0_left $lower_row] \
    u_src0_odd   [list $view0_left $upper_row] \
    u_src1_even  [list $view1_left $lower_row] \
    u_src1_odd   [list $view1_left $upper_row] \
    u_ref        [list [expr {$half_line - $bank_width}] [expr {$core_top - $bank_height}]] \
    u_depth      [list [expr {$core_left + $core_width / 4 - $depth_width / 2}] $core_bottom]]

# place_macro rounds the origin up to the M4 pitch, which would push u_ref
# out of the core, so every location is rounded down first.
lassign [track_grid M4 y] - macro_track_pitch

foreach {wrapper side orientation} $macro_plan {
    set macro [macro_of $wrapper]
    lassign [dict get $macro_location $wrapper] x y
    set y [expr {floor($y / $macro_track_pitch + 1e-6) * $macro_track_pitch}]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation
    $macro setPlacementStatus FIRM
    set box [$macro getBBox]
    puts [format "macro %-12s %-20s %-3s at %.3f %.3f to %.3f %.3f" $wrapper $side $orientation \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Hard blockages over the halos keep global placement from crowding cells
# against the macro pins, where the cut rows would push them out later.
foreach {wrapper side orientation} $macro_plan {
    set box [[macro_of $wrapper] getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [[$block getCoreArea] xMin])}] \
        [expr {max([$box yMin] - $halo, [[$block getCoreArea] yMin])}] \
        [expr {min([$box xMax] + $halo, [[$block getCoreArea] xMax])}] \
        [expr {min([$box yMax] + $halo, [[$block getCoreArea] yMax])}]
}

# ------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------

# Row pieces narrower than two strap pitches, such as the sliver between the
# u_ref and bank halos, would miss the M9 straps of one net.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {2 * $strap_pitch}]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Places pins in order from start, step tracks apart
proc place_pin_row {pins edge layer start tracks} {
    global die_right die_top
    set axis [expr {$edge eq "north" ? "x" : "y"}]
    lassign [track_grid $layer $axis] origin pitch
    set step  [expr {$tracks * $pitch}]
    set first [expr {$origin + ceil(($start - $origin) / $pitch) * $pitch}]
    set index 0
    foreach pin $pins {
        set position [expr {$first + $index * $step}]
        if {$edge eq "north"} {
            place_pin -pin_name $pin -layer $layer -location [list $position $die_top] \
                -pin_size {0.024 0.192} -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer $layer -location [list 0 $position] \
                -pin_size {0.192 0.024} -force_to_die_boundary
        }
        incr index
    }
    return [expr {$first + ($index - 1) * $step}]
}

lassign [track_grid $north_pin_layer x] north_origin north_pitch
lassign [track_grid $west_pin_layer y] west_origin west_pitch

set pin_groups [read_pin_order $pin_order_file]
set west_pins {}
foreach group $pin_groups {
    lassign $group edge name pins
    if {$edge eq "west"} {
        set west_pins [concat $west_pins $pins]
        continue
    }
    set count [llength $pins]
    switch $name {
        task {
            set tracks 4
            set center [expr {$core_left + $core_width / 4}]
        }
        fill {
            set tracks 2
            set center [expr {$view0_left + $bank_width / 2}]
        }
        cost {
            set tracks [expr {int($channel_width / $count / $north_pitch)}]
            set center [expr {$view0_left + $bank_width + $channel_width / 2}]
        }
    }
    set span [expr {($count - 1) * $tracks * $north_pitch}]
    set last [place_pin_row $pins north $north_pin_layer [expr {$center - $span / 2}] $tracks]
    puts [format "pins %-6s %3d on north from %.2f to %.2f" $name $count [expr {$center - $span / 2}] $last]
}

# West pins are spread over the core height
set west_span   [expr {$core_height - 4.0}]
set west_tracks [expr {int($west_span / ([llength $west_pins] - 1) / $west_pitch)}]
place_pin_row $west_pins west $west_pin_layer [expr {$core_bottom + 2.0}] $west_tracks
puts "pins west  [llength $west_pins] on west, $west_tracks tracks apart"

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_design_area
save_stage floorplan
