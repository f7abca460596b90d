# ------------------------------------------------------------------
# finish.tcl  Fill, supplies and the final database and netlist
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $backend_threads

read_stage $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints func

set block [ord::get_db_block]
set final_dir $build_dir/final
set report_dir $build_dir/reports
file mkdir $final_dir $report_dir

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# The placer fills next to each cell with its own Vt implant, so every
# flavor in use needs its fillers
set fill_masters {}
foreach flavor $vt_flavors {
    foreach cell $fill_cells {
        lappend fill_masters ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_masters
check_placement

# Every site of every row must hold a cell, taps included. Rows are cut
# at the macros, so widths are summed by row height position.
set covered [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict incr covered [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set row_width [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr row_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set empty 0
dict for {y width} $row_width {
    set filled [expr {[dict exists $covered $y] ? [dict get $covered $y] : 0}]
    incr empty [expr {max(0, $width - $filled)}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
puts "finish: [expr {$empty / $site_width}] row sites left empty"
if {$empty > 0} {
    error "finish: rows are not filled"
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

# The database and DEF are written before any extraction, which drops the
# router's patches.
write_db $final_dir/$design_name.odb
write_def $final_dir/$design_name.def
write_verilog $final_dir/$design_name.v
write_abstract_lef -bloat_occupied_layers $final_dir/$design_name.lef
write_sdc -no_timestamp $final_dir/${design_name}_func.sdc

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_design_area > $report_dir/finish_area.rpt
