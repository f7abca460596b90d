# ------------------------------------------------------------------
# place.tcl  Repair, legalization and slow-corner timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage $build_dir/global_place.odb
read_constraints func


set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------

# Synthesis ties every constant-0 input to one TIELO cell, 242 loads across
# the die whose slew reached 458 ps after routing, and repair leaves tie nets
# alone. Each load gets a tie cell of its own beside it.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# Electrical repair runs with scan_en and test_mode free, so that it builds
# the scan enable tree, which case analysis would hide as a constant net.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# ------------------------------------------------------------------
# Timing repair at the slow corner
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers arrive without supplies
global_connect

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_setup.rpt
report_worst_slack -max -digits 1 > $report_dir/place_summary.rpt
report_tns -digits 1 >> $report_dir/place_summary.rpt
report_wns -digits 1 >> $report_dir/place_summary.rpt
report_design_area >> $report_dir/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

# Worst path into each unit
set unit_file $report_dir/place_units.rpt
file delete $unit_file
set data_pins [all_registers -data_pins]
foreach unit {u_stream u_seq u_hyp u_warp u_tap u_interp u_var u_cost u_config u_ahb} {
    set endpoints {}
    foreach pin $data_pins {
        if {[string match "$unit.*" [get_full_name $pin]]} {
            lappend endpoints $pin
        }
    }
    if {[llength $endpoints] == 0} continue
    set file [open $unit_file a]
    puts $file "== $unit"
    close $file
    report_checks -path_delay max -corner slow -to $endpoints -format full -digits 1 >> $unit_file
}

# Clock gate enables carry the registered hold
set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == ENA"]
if {[llength $enables]} {
    report_checks -path_delay max -corner slow -to $enables -group_path_count 5 -format full -digits 1 \
        > $report_dir/place_gate_enables.rpt
}

# Vt mix
set cell_counts [dict create L 0 R 0 SL 0]
set total_cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor] && ![string match TAPCELL* $name]} {
        dict incr cell_counts $flavor
        incr total_cells
    }
}
set file [open $report_dir/place_summary.rpt a]
puts $file [format "cells %d, LVT %d, RVT %d, SLVT %d (%.1f%%)" $total_cells \
    [dict get $cell_counts L] [dict get $cell_counts R] [dict get $cell_counts SL] \
    [expr {100.0 * [dict get $cell_counts SL] / max(1, $total_cells)}]]
dict for {region box} [floorplan_regions] {
    puts $file [format "utilization %-12s %.1f%%" $region [expr {100 * [region_utilization $box]}]]
}
close $file
puts [exec cat $report_dir/place_summary.rpt]

save_stage placed
