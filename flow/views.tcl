# ------------------------------------------------------------------
# views.tcl  Liberty timing views of the block for one corner
# ------------------------------------------------------------------

# One corner a session. With both loaded, the fast view takes the slow
# clock-to-output and hides hold at the top.
#
# write_timing_model gives the view's pins, capacitances and clock tree
# latencies, but its arcs are no view to sign off with: it sets the SDC's
# derates aside while it times, so the block's 5% (10% on the SRAMs) is
# missing from every arc, its check arcs are taken at an input transition
# of zero, and each output gets one arc, from the late path, which also
# serves the minimum delay for hold. So this session keeps only the
# model's frame, times every arc itself with the SDC's derates in place,
# and flow/view_liberty.py writes the views from both:
#   nacrite_CORNER.lib      setup and hold arcs of the inputs against the
#                           transitions at the clock pin and at the input;
#                           late clock-to-output against the transition at
#                           the clock pin and the load
#   nacrite_CORNER_min.lib  the same check arcs; early clock-to-output, for
#                           the parent's minimum-delay (hold) analysis; each
#                           data input's effective capacitance (below)
# Every arc carries the block's own derate, so the parent puts none on
# the block's cell.

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $backend_threads

set corner    $::env(CORNER)
set final_dir $build_dir/final
set view_dir  $build_dir/views
set char_dir  $view_dir/characterize
file mkdir $view_dir $char_dir

define_corners $corner
set tag [dict get {slow SS fast FF typical TT} $corner]

read_db $final_dir/$design_name.odb
foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_2*.lib] {
            read_liberty $lib
        }
    }
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_spef $final_dir/${design_name}_$corner.spef

# ------------------------------------------------------------------
# Constraints without port delays, loads and driving cells
# ------------------------------------------------------------------

# The arcs are measured from a delay of zero at each input and to a delay
# of zero at each output, at the transitions and loads of the view's tables,
# so the SDC's own port delays, loads and driving cells stay out. (A
# driving cell would also count into every arc of write_timing_model, the
# clock ports' too.) Clocks, derates, case analysis and exceptions remain.
foreach path [glob constraints/*.sdc] {
    set source [open $path]
    set target [open $char_dir/[file tail $path] w]
    foreach line [split [read $source] \n] {
        regexp {^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+Y\s+\[all_inputs\]} $line -> input_driver
        if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_load)\s} $line]} continue
        puts $target $line
    }
    close $source
    close $target
}

if {![info exists input_driver]} {
    error "views: the SDC gives the inputs no driving cell"
}

set ::clock_tree_built 1
read_sdc $char_dir/${design_name}_func.sdc
read_spef $final_dir/${design_name}_$corner.spef

# ------------------------------------------------------------------
# Frame: the timing model
# ------------------------------------------------------------------

set model $final_dir/${design_name}_${corner}_model.lib
write_timing_model -library_name ${design_name}_[string tolower $tag] $model

# Data pins with arcs in the model, and the clock of their arcs
set inputs [dict create]
set outputs [dict create]
set file [open $model]
set pin ""
set related ""
foreach line [split [read $file] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} continue
    if {![regexp {^\s*timing_type : (\w+)} $line -> type]} continue
    switch -- $type {
        setup_rising - hold_rising { set kind inputs }
        rising_edge                { set kind outputs }
        min_clock_tree_path - max_clock_tree_path continue
        default { error "views: $pin has a $type arc, which this view does not measure" }
    }
    if {[dict exists [set $kind] $pin] && [dict get [set $kind] $pin] ne $related} {
        error "views: $pin has arcs to [dict get [set $kind] $pin] and $related"
    }
    dict set $kind $pin $related
}
close $file

# ------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------

# Table indexes in ps and fF: the transition at the data inputs and the
# load on each output pin, outside it. The view's output pins have no
# capacitance of their own, since each arc already drives the block's own
# wire. The clock pins' transitions follow below.
set transitions {5 10 20 40 80 160}
set loads       {0.25 0.5 1 2 4 8 16 32 64}

# A check arc is the setup or hold that the pin asks of a transition that
# reaches it at the clock's edge at the block's clock pin: with an input
# delay of zero and no uncertainty, setup = period - slack and hold =
# -slack. A clock-to-output arc is the arrival at the pin: with an output
# delay of zero, late = period - setup slack and early = hold slack. The
# port delays leave out the clocks' source latency, which takes the clock
# driver's delay off the clock paths below.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
dict for {name clock} $inputs {
    set_input_delay 0 -clock $clock -source_latency_included [get_ports $name]
}
dict for {name clock} $outputs {
    set_output_delay 0 -clock $clock -source_latency_included [get_ports $name]
}

proc period {clock} {
    return [get_property [get_clocks $clock] period]
}

# Slack at a port, by the edge at the port, or "" where no path is timed
proc port_slack {port delay rf} {
    set value [get_property $port slack_${delay}_$rf]
    if {abs($value) > 1e29} {
        return ""
    }
    return $value
}

proc path_slack {args} {
    set worst ""
    foreach path [find_timing_paths -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set value [get_property $path slack]
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

# The arcs are read as port slacks, one timing update for each table point
# in place of a path search for each arc. A port slack counts every path
# through the port, so at the first point each must equal the worst path
# between the port and its own clock, which is what the arc stands for.
proc same_slack {name delay rf port_value path_value} {
    if {($port_value eq "") != ($path_value eq "")
        || ($port_value ne "" && abs($port_value - $path_value) > 0.01)} {
        error "views: $name $rf $delay slack is '$port_value' at the port and '$path_value' on its clock's paths"
    }
}

# ------------------------------------------------------------------
# Clock edges
# ------------------------------------------------------------------

# Each clock pin is driven by the block's own clock buffer through parent
# wiring, as a parent drives it. Behind an ideal edge at the pin, OpenSTA
# times the wire to the root buffer as a step response, about 4 ps less
# than flat timing behind a buffer at FF with an 80 ps edge. The wiring is
# a capacitance added to the near end of the clock net's pi model, so the
# parasitics need not be read again for each edge.
#
# A parent's timer sees the pin as the view's one capacitance and gives it
# a sharper transition than the buffer gives the real net (1.5 ps less at
# 80 ps). The tables are therefore indexed by the transition on the view's
# capacitance with the same wiring, the whole net late and its near end
# early. The edges run in equal ratios from the buffer's own, with no
# wiring, to the 80 ps that the integration notes allow.
set clock_driver  BUFx12_ASAP7_75t_L
set slowest_clock 80.0
set clock_points  6

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_ports [get_full_name $source]]
        set clock_of([get_full_name $source]) [get_property $clock name]
    }
}
set_driving_cell -lib_cell $clock_driver -pin Y -input_transition_rise 0 -input_transition_fall 0 $clock_ports

# Pi model and Elmore delays of each clock net as read, and the pin's
# capacitance in each view
foreach port $clock_ports {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    get_property $pin slew_max_rise
    set clock_loads($name) [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    foreach rf {rise fall} {
        foreach delay {max min} {
            set pi($name,$rf,$delay) [sta::find_pi_elmore $pin $rf $delay]
            if {[llength $pi($name,$rf,$delay)] != 3} {
                error "views: $name has no reduced parasitics"
            }
            foreach load $clock_loads($name) {
                set elmore($name,[get_full_name $load],$rf,$delay) [sta::find_elmore $pin $load $rf $delay]
            }
        }
    }
    lassign $pi($name,rise,max) near resistance far
    set pin_cap($name,max) [expr {$near + $far}]
    set pin_cap($name,min) [tcl::mathfunc::min [lindex $pi($name,rise,min) 0] [lindex $pi($name,fall,min) 0]]
}

# Wiring in fF on a clock pin, as the net drives it, as the driver alone
# drives it (which leaves the driver's delay at the gates), or as the
# view's capacitance
proc drive_clock {port wire as} {
    global pi elmore clock_loads pin_cap
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach rf {rise fall} {
        foreach delay {max min} {
            lassign $pi($name,$rf,$delay) near resistance far
            if {$as eq "view"} {
                set near $pin_cap($name,$delay)
                set resistance 0.0
                set far 0.0
            }
            sta::set_pi_model_cmd $pin $rf $delay [expr {$near + $wire * 1e-15}] $resistance $far
            foreach load $clock_loads($name) {
                set value [expr {$as eq "net" ? $elmore($name,[get_full_name $load],$rf,$delay) : 0.0}]
                sta::set_elmore_cmd $pin $load $rf $delay $value
            }
        }
    }
}

proc clock_slew {port delay} {
    return [get_property [sta::get_port_pin $port] slew_${delay}_rise]
}

# Edges of each clock, the wiring that gives each, and the driver's delay
# at each, rise and fall, early and late
foreach port $clock_ports {
    set name [get_full_name $port]
    drive_clock $port 0 view
    set sharpest [clock_slew $port max]
    if {$sharpest >= $slowest_clock} {
        error "views: $clock_driver gives $name a $sharpest ps edge, above $slowest_clock ps"
    }
    set clock_wires($name) {}
    for {set point 0} {$point < $clock_points} {incr point} {
        set target [expr {$sharpest * pow($slowest_clock / $sharpest, double($point) / ($clock_points - 1))}]
        set low 0.0
        set high [expr {$point ? 1.0 : 0.0}]
        drive_clock $port $high view
        while {[clock_slew $port max] < $target - 1e-4} {
            set low $high
            set high [expr {2 * $high}]
            drive_clock $port $high view
        }
        while {$high - $low > 1e-4} {
            set middle [expr {($low + $high) / 2}]
            drive_clock $port $middle view
            if {[clock_slew $port max] < $target} {
                set low $middle
            } else {
                set high $middle
            }
        }
        drive_clock $port $high view
        lappend clock_wires($name) $high
        lappend clock_edges($name,late) [format %.3f [clock_slew $port max]]
        lappend clock_edges($name,early) [format %.3f [clock_slew $port min]]
        drive_clock $port $high driver
        set load [lindex $clock_loads($name) 0]
        foreach rf {rise fall} {
            lappend driver_delays($name,$rf,max) [get_property $load arrival_max_$rf]
            lappend driver_delays($name,$rf,min) [get_property $load arrival_min_$rf]
        }
        drive_clock $port $high net
        lappend net_edges($name) [clock_slew $port max]
    }
}

# Each clock's edge by its number, with the driver's delay taken off the
# clock's paths as a negative source latency
proc clock_edge {point} {
    global clock_ports clock_of clock_wires driver_delays net_edges
    foreach port $clock_ports {
        set name [get_full_name $port]
        drive_clock $port [lindex $clock_wires($name) $point] net
        foreach rf {rise fall} {
            foreach {delay side} {max late min early} {
                set_clock_latency -source -$side -$rf [expr {-[lindex $driver_delays($name,$rf,$delay) $point]}] \
                    [get_clocks $clock_of($name)]
            }
        }
        if {abs([clock_slew $port max] - [lindex $net_edges($name) $point]) > 0.01} {
            error "views: $name edge $point is [clock_slew $port max] ps, not [lindex $net_edges($name) $point] ps"
        }
    }
}

set arcs [open $final_dir/${design_name}_${corner}_arcs.txt w]
puts $arcs "# Generated by flow/views.tcl (make views), $tag corner, func mode; do not edit"
puts $arcs "# Arcs of the block measured with the SDC's derates, in ps; read by flow/view_liberty.py"
foreach port $clock_ports {
    set name [get_full_name $port]
    puts $arcs [format "# %s driven by %s through %s fF" $name $clock_driver \
        [join [lmap wire $clock_wires($name) {format %.2f $wire}] ", "]]
    foreach side {late early} {
        puts $arcs "clock_transitions $name $side $clock_edges($name,$side)"
    }
}
puts $arcs "transitions $transitions"
puts $arcs "loads $loads"

# ------------------------------------------------------------------
# Arcs
# ------------------------------------------------------------------

# Inputs
set input_ports [get_ports [dict keys $inputs]]
set first 1
for {set point 0} {$point < $clock_points} {incr point} {
    clock_edge $point
    foreach transition $transitions {
        set_input_transition $transition $input_ports
        dict for {name clock} $inputs {
            set port [get_ports $name]
            foreach rf {rise fall} {
                set setup [port_slack $port max $rf]
                set hold  [port_slack $port min $rf]
                if {$first} {
                    same_slack $name max $rf $setup [path_slack -${rf}_from $port -to [get_clocks $clock] -path_delay max]
                    same_slack $name min $rf $hold [path_slack -${rf}_from $port -to [get_clocks $clock] -path_delay min]
                }
                if {$setup ne ""} {
                    lappend values(setup,$name,$rf) [format %.3f [expr {[period $clock] - $setup}]]
                }
                if {$hold ne ""} {
                    lappend values(hold,$name,$rf) [format %.3f [expr {-$hold}]]
                }
            }
        }
        set first 0
    }
}
set points [expr {$clock_points * [llength $transitions]}]
dict for {name clock} $inputs {
    foreach check {setup hold} {
        foreach rf {rise fall} {
            if {[info exists values($check,$name,$rf)]} {
                if {[llength $values($check,$name,$rf)] != $points} {
                    error "views: $check of $name $rf is missing at some transitions"
                }
                puts $arcs "$check $name $clock $rf $values($check,$name,$rf)"
            }
        }
    }
}

# Each clock pin's capacitance in the two views: the near end of its net's
# pi model, the least that a driver at the parent can see there, and the
# whole net, the most
foreach port $clock_ports {
    set name [get_full_name $port]
    puts $arcs [format "clock_cap %s %.4f %.4f" $name [expr {$pin_cap($name,min) * 1e15}] \
        [expr {$pin_cap($name,max) * 1e15}]]
}

# Outputs. A load set after the parasitics is timed in full only once they
# are read again (a transition needs no such step).
set output_ports [get_ports [dict keys $outputs]]
set first 1
foreach load $loads {
    set_load $load $output_ports
    read_spef $final_dir/${design_name}_$corner.spef
    # Time the new loads in full before the clock pins get their pi models
    # back. Models set straight after a read leave every other net timed
    # with its old load.
    find_timing_paths -path_delay min_max -group_path_count 1
    for {set point 0} {$point < $clock_points} {incr point} {
        clock_edge $point
        dict for {name clock} $outputs {
            set port [get_ports $name]
            foreach rf {rise fall} {
                set setup [port_slack $port max $rf]
                set hold  [port_slack $port min $rf]
                if {$first} {
                    same_slack $name max $rf $setup [path_slack -from [get_clocks $clock] -${rf}_to $port -path_delay max]
                    same_slack $name min $rf $hold [path_slack -from [get_clocks $clock] -${rf}_to $port -path_delay min]
                }
                if {$setup ne ""} {
                    lappend delays(late,$name,$rf,$point) [format %.3f [expr {[period $clock] - $setup}]]
                    lappend delays(late_slew,$name,$rf,$point) [format %.3f [get_property $port slew_max_$rf]]
                }
                if {$hold ne ""} {
                    lappend delays(early,$name,$rf,$point) [format %.3f $hold]
                    lappend delays(early_slew,$name,$rf,$point) [format %.3f [get_property $port slew_min_$rf]]
                }
            }
        }
        set first 0
    }
}
# Rows by clock edge, as the tables take them
dict for {name clock} $outputs {
    foreach kind {late late_slew early early_slew} {
        foreach rf {rise fall} {
            set row {}
            for {set point 0} {$point < $clock_points} {incr point} {
                if {[info exists delays($kind,$name,$rf,$point)]} {
                    lappend row {*}$delays($kind,$name,$rf,$point)
                }
            }
            if {![llength $row]} continue
            if {[llength $row] != $clock_points * [llength $loads]} {
                error "views: $kind of $name $rf is missing at some loads or clock edges"
            }
            # A load left untimed shows as a transition that stays put
            set slews [lrange $row 0 [llength $loads]-1]
            if {[string match *slew $kind] && [lindex $slews 0] >= [lindex $slews end]} {
                error "views: $kind of $name $rf stays at [lindex $slews 0] ps over the loads"
            }
            puts $arcs "$kind $name $clock $rf $row"
        }
    }
}

# ------------------------------------------------------------------
# Data inputs' capacitance in the minimum-delay view
# ------------------------------------------------------------------

# A parent's timer loads its driver with the view's one capacitance, where
# flat timing loads it with the block's input net, whose resistance shields
# part of the capacitance. With the whole net (at the low end of the gates'
# capacitance ranges) the parent's register came out up to 1.4 ps later at
# FF than in flat timing, and the parent read more hold than there is. The
# minimum-delay view therefore gives each data input the effective
# capacitance of its net for the SDC's driving cell: the lumped
# capacitance into which that cell switches as late as into the net's pi
# model (flow/view_ceff.tcl, in an sta session of its own). A weaker driver
# sees more of the net and switches later in flat timing than into that
# capacitance, so its hold reads no better with the view.
set ceff_nets $view_dir/${design_name}_${corner}_input_pi.txt
set file [open $ceff_nets w]
puts $file "driver $input_driver"
dict for {name clock} $inputs {
    set pin [sta::get_port_pin [get_ports $name]]
    # The nets are reduced as they are timed
    get_property $pin slew_min_rise
    foreach rf {rise fall} {
        set model_pi [sta::find_pi_elmore $pin $rf min]
        if {[llength $model_pi] != 3} {
            error "views: $name has no reduced parasitics"
        }
        puts $file "pi $name $clock $rf $model_pi"
    }
}
close $file
set ceff_libs {}
foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend ceff_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_2*.lib]
    }
}
set ceff_out $view_dir/${design_name}_${corner}_ceff.txt
exec env CEFF_NETS=$ceff_nets CEFF_OUT=$ceff_out CEFF_LIBS=$ceff_libs \
    sta -no_init -exit flow/view_ceff.tcl > $view_dir/ceff_$corner.log 2>@1
set file [open $ceff_out]
set ceff_count 0
foreach line [split [read $file] \n] {
    if {[lindex $line 0] ne "min_cap"} continue
    lassign $line - name clock value
    if {![dict exists $inputs $name] || [dict get $inputs $name] ne $clock} {
        error "views: $ceff_out gives $name on $clock, which is no data input of this view"
    }
    set whole [expr {[[get_nets $name] capacitance [sta::cmd_scene] min] * 1e15}]
    if {$value > $whole + 1e-3} {
        error "views: $name has $value fF of effective capacitance, above its whole net's $whole fF"
    }
    puts $arcs $line
    incr ceff_count
}
close $file
if {$ceff_count != [dict size $inputs]} {
    error "views: $ceff_out gives $ceff_count of [dict size $inputs] inputs"
}

close $arcs
puts "views: $tag arcs of [dict size $inputs] inputs at [llength $transitions] transitions and [dict size $outputs] outputs\
    at [llength $loads] loads, each at $clock_points clock edges"
foreach port $clock_ports {
    set name [get_full_name $port]
    puts "views: $name edges $clock_edges($name,late) ps, $clock_driver through\
        [join [lmap wire $clock_wires($name) {format %.2f $wire}] " "] fF\
        ([join [lmap edge $net_edges($name) {format %.3f $edge}] " "] ps on the net)"
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

exec python3 flow/view_liberty.py --model $model --arcs $final_dir/${design_name}_${corner}_arcs.txt \
    --corner $tag --out $final_dir/${design_name}_$corner.lib --min-out $final_dir/${design_name}_${corner}_min.lib
puts "views: wrote $final_dir/${design_name}_$corner.lib and ${design_name}_${corner}_min.lib"
