# ------------------------------------------------------------------
# parent_timing.tcl  Test parent timed with the block's view or flat
# ------------------------------------------------------------------

set corner  $::env(CORNER)
set kind    $::env(PARENT_KIND)
set view    $::env(PARENT_VIEW)
set view_min $::env(PARENT_VIEW_MIN)
set ports_out $::env(PARENT_PORTS)
set output  $::env(PARENT_FIGURES)
set report  $::env(PARENT_REPORT)
set lib_dir $::env(LIB_DIR)
set macros  {fakeram_256x64 fakeram7_256x32}
file delete $output $report $ports_out

set inputs [list $::env(PARENT_NETLIST) $::env(PARENT_SPEF) $::env(PARENT_SDC) $view $view_min]
if {$kind eq "flat"} {
    lappend inputs $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF)
}
foreach path $inputs {
    if {![file exists $path]} {
        puts "parent_timing: FAIL, missing $path"
        exit 1
    }
}

# ------------------------------------------------------------------
# Libraries and netlists, one corner
# ------------------------------------------------------------------

set tag [dict get {slow SS fast FF} $corner]
foreach flavor {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_2*.lib] {
            read_liberty $lib
        }
    }
}
if {$kind eq "flat"} {
    foreach macro $macros {
        read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
    }
    read_verilog $::env(BLOCK_NETLIST)
} else {
    # The view serves the late (max) analysis and the minimum-delay view the
    # early (min) one; they differ only in their clock-to-output arcs
    read_liberty -max $view
    read_liberty -min $view_min
}
read_verilog $::env(PARENT_NETLIST)
link_design nacrite_parent

# The parent's nets come first. Read alone, the block's parasitics leave
# out every net that crosses its edge, the clock inputs' too.
read_spef $::env(PARENT_SPEF)
if {$kind eq "flat"} {
    read_spef -path u_nacrite $::env(BLOCK_SPEF)
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Clocks, uncertainties, derates, case analysis and exceptions are those of
# the block's hand-off SDC. Its port budgets, loads and drivers stay out.
set file [open $::env(PARENT_SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept 0
foreach command [split $text \n] {
    if {![regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_timing_derate|set_case_analysis|set_max_delay|set_false_path) } $command]} {
        continue
    }
    # The SRAM derates name the macros' libraries, which a view run leaves out
    if {$kind ne "flat" && [string match *get_lib_cells* $command]} continue
    eval $command
    incr kept
}
# The views carry the block's own derate in every arc, so the parent puts
# none on the block's cell; its own cells and nets keep the SDC's.
if {$kind ne "flat"} {
    foreach side {early late} {
        set_timing_derate -$side -cell_delay 1.0 [get_cells u_nacrite]
        set_timing_derate -$side -cell_check 1.0 [get_cells u_nacrite]
    }
}
if {[llength [all_clocks]] != 2} {
    puts "parent_timing: FAIL, $kept commands from $::env(PARENT_SDC) gave clocks [lmap clock [all_clocks] {get_property $clock name}]"
    exit 1
}

# The parent's registers are clocked at the middle of the block's insertion
# delay as its view gives it, which is what a balanced parent tree does,
# after the branch driver that stands for their part of the tree. The
# branch drives parent wiring alone, so both kinds of run clock them alike.
set file [open $view]
set library [read $file]
close $file
set latencies {}
# A path search must come before a pin's arrival is read: OpenSTA crashes
# on the first arrival otherwise
find_timing_paths -path_delay max -group_path_count 1
foreach clock {clk hclk} {
    set start [string first "pin(\"$clock\")" $library]
    set section [string range $library $start [expr {$start + 1500}]]
    if {$start < 0
        || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $section -> early]
        || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $section -> late]} {
        puts "parent_timing: FAIL, no clock tree latency of $clock in $view"
        exit 1
    }
    set branch [get_pins branch_driver_$clock/Y]
    set latency [expr {($early + $late + [get_property $branch arrival_min_rise]
                        + [get_property $branch arrival_max_rise]) / 2.0}]
    dict set latencies $clock $latency
    set pins {}
    foreach pin [get_pins -quiet {launch_*/CLK capture_*/CLK}] {
        set net [get_nets -of_objects $pin]
        if {[get_full_name $net] eq $clock} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        puts "parent_timing: FAIL, no parent register on $clock"
        exit 1
    }
    set_clock_latency $latency $pins
}

# ------------------------------------------------------------------
# Figures in ps and paths
# ------------------------------------------------------------------

proc worst {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format %.3f $worst]
}

set groups [dict create \
    stream_in  [list -from [get_cells {launch_task_* launch_fill_* launch_cost_*}]] \
    stream_out [list -to [get_cells {capture_task_* capture_fill_* capture_cost_*}]] \
    ahb_in     [list -from [get_cells launch_ahb_*]] \
    ahb_out    [list -to [get_cells capture_ahb_*]]]
if {$kind eq "flat"} {
    set block_cells [get_cells u_nacrite/*]
    dict set groups internal [list -from $block_cells -to $block_cells]
}

proc note {text} {
    global report
    set channel [open $report a]
    puts $channel $text
    close $channel
}

note "parent_timing $kind $corner"
dict for {clock latency} $latencies {
    note [format "parent register latency %s %.3f ps" $clock $latency]
}

# Transition at each clock pin of the block, from the driver's output
set figures {}
foreach clock {clk hclk} {
    set pin [get_pins driver_$clock/Y]
    set late [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set early [expr {min([get_property $pin slew_min_rise], [get_property $pin slew_min_fall])}]
    note [format "transition at %s, late %.3f ps, early %.3f ps" $clock $late $early]
    lappend figures transition_$clock [format %.3f $late]
}
dict for {group selection} $groups {
    foreach {check delay} {setup max hold min} {
        lappend figures ${group}_$check [worst $delay {*}$selection]
        note "\n==== $kind $corner $group $check"
        set count [expr {$group eq "internal" ? 5 : 1}]
        report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
            -fields {slew cap} -digits 3 {*}$selection >> $report
    }
}

# Each port of the block alone: the paths from its parent register (an
# input) or to it (an output), as NAME SETUP HOLD
set ports [open $ports_out w]
foreach cell [get_cells {launch_* capture_*}] {
    set name [get_full_name $cell]
    if {[string match launch_* $name]} {
        set port [get_full_name [get_nets -of_objects [get_pins $name/QN]]]
        set selection [list -from [get_pins $name/CLK]]
    } else {
        set port [get_full_name [get_nets -of_objects [get_pins $name/D]]]
        set selection [list -to [get_pins $name/D]]
    }
    puts $ports "$port [worst max {*}$selection] [worst min {*}$selection]"
}
close $ports

set file [open $output w]
foreach {name value} $figures {
    puts $file "$name $value"
}
close $file
puts "parent_timing: $kind $corner $figures"
