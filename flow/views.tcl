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
#                           transition at the pin; late clock-to-output
#   nacrite_CORNER_min.lib  the same check arcs; early clock-to-output, for
#                           the parent's minimum-delay (hold) analysis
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
        if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_load)\s} $line]} continue
        puts $target $line
    }
    close $source
    close $target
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

# Input transitions of the check tables and output loads of the delay
# tables, in ps and fF. The loads are those on the block's pin, outside it:
# the view's output pins have no capacitance of their own, since each arc
# already drives the block's own wire.
set transitions {5 10 20 40 80 160}
set loads       {0.25 0.5 1 2 4 8 16 32 64}

# A check arc is the setup or hold that the pin asks of a transition that
# reaches it at the clock's edge at the block's clock pin: with an input
# delay of zero and no uncertainty, setup = period - slack and hold =
# -slack. A clock-to-output arc is the arrival at the pin: with an output
# delay of zero, late = period - setup slack and early = hold slack.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
dict for {name clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $name]
}
dict for {name clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $name]
}

proc slack {args} {
    set paths [find_timing_paths -group_path_count 1 -endpoint_path_count 1 {*}$args]
    set worst ""
    foreach path $paths {
        set value [get_property $path slack]
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

proc period {clock} {
    return [get_property [get_clocks $clock] period]
}

set arcs [open $final_dir/${design_name}_${corner}_arcs.txt w]
puts $arcs "# Generated by flow/views.tcl (make views), $tag corner, func mode; do not edit"
puts $arcs "# Arcs of the block measured with the SDC's derates, in ps; read by flow/view_liberty.py"
puts $arcs "transitions $transitions"
puts $arcs "loads $loads"

set input_ports [get_ports [dict keys $inputs]]
foreach transition $transitions {
    set_input_transition $transition $input_ports
    dict for {name clock} $inputs {
        set port [get_ports $name]
        foreach rf {rise fall} {
            set setup [slack -${rf}_from $port -to [get_clocks $clock] -path_delay max]
            set hold  [slack -${rf}_from $port -to [get_clocks $clock] -path_delay min]
            if {$setup ne ""} {
                lappend values(setup,$name,$rf) [format %.3f [expr {[period $clock] - $setup}]]
            }
            if {$hold ne ""} {
                lappend values(hold,$name,$rf) [format %.3f [expr {-$hold}]]
            }
        }
    }
}
dict for {name clock} $inputs {
    foreach check {setup hold} {
        foreach rf {rise fall} {
            if {[info exists values($check,$name,$rf)]} {
                if {[llength $values($check,$name,$rf)] != [llength $transitions]} {
                    error "views: $check of $name $rf is missing at some transitions"
                }
                puts $arcs "$check $name $clock $rf $values($check,$name,$rf)"
            }
        }
    }
}

# Capacitance of each input's wiring and gates at the low end of the
# cells' capacitance ranges, which minimum-delay timing reads. The model's
# capacitance, which the view keeps, is at the high end.
dict for {name clock} $inputs {
    set net [get_nets $name]
    puts $arcs [format "min_cap %s %s %.4f" $name $clock [expr {[$net capacitance [sta::cmd_scene] min] * 1e15}]]
}

set output_ports [get_ports [dict keys $outputs]]
# A load set after the parasitics is timed in full only once they are read
# again (a transition needs no such step)
foreach load $loads {
    set_load $load $output_ports
    read_spef $final_dir/${design_name}_$corner.spef
    dict for {name clock} $outputs {
        set port [get_ports $name]
        foreach rf {rise fall} {
            set setup [slack -from [get_clocks $clock] -${rf}_to $port -path_delay max]
            set hold  [slack -from [get_clocks $clock] -${rf}_to $port -path_delay min]
            if {$setup ne ""} {
                lappend values(late,$name,$rf) [format %.3f [expr {[period $clock] - $setup}]]
                lappend values(late_slew,$name,$rf) [format %.3f [get_property $port slew_max_$rf]]
            }
            if {$hold ne ""} {
                lappend values(early,$name,$rf) [format %.3f $hold]
                lappend values(early_slew,$name,$rf) [format %.3f [get_property $port slew_min_$rf]]
            }
        }
    }
}
dict for {name clock} $outputs {
    foreach kind {late early} {
        foreach rf {rise fall} {
            if {[info exists values($kind,$name,$rf)]} {
                if {[llength $values($kind,$name,$rf)] != [llength $loads]} {
                    error "views: $kind delay of $name $rf is missing at some loads"
                }
                puts $arcs "$kind $name $clock $rf $values($kind,$name,$rf)"
                puts $arcs "${kind}_slew $name $clock $rf $values(${kind}_slew,$name,$rf)"
            }
        }
    }
}
close $arcs
puts "views: $tag arcs of [dict size $inputs] inputs at [llength $transitions] transitions and [dict size $outputs] outputs at [llength $loads] loads"

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

exec python3 flow/view_liberty.py --model $model --arcs $final_dir/${design_name}_${corner}_arcs.txt \
    --corner $tag --out $final_dir/${design_name}_$corner.lib --min-out $final_dir/${design_name}_${corner}_min.lib
puts "views: wrote $final_dir/${design_name}_$corner.lib and ${design_name}_${corner}_min.lib"
