# ------------------------------------------------------------------
# report_stages.tcl  Worst path of each planned critical stage
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage_db $::env(STAGE_DB)
read_stage $stage_db
read_constraints func
setup_parasitics

set report_file $::env(STAGE_REPORT)
file delete $report_file

# Stages named in the timing budget, by their capture registers
set stages {
    carry_save   {u_warp.*_sum* u_warp.*_carry*}
    normalize    {u_warp.*norm_*}
    tap_read     {tap_a* tap_b* tap_g* tap_h*}
}

set data_pins [all_registers -data_pins]
foreach {stage patterns} $stages {
    set endpoints {}
    foreach pin $data_pins {
        set name [get_full_name $pin]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend endpoints $pin
                break
            }
        }
    }
    set file [open $report_file a]
    puts $file "== $stage ([llength $endpoints] endpoints)"
    close $file
    if {[llength $endpoints] == 0} {
        puts "report_stages: no endpoint matches $stage"
        exit 1
    }
    report_checks -path_delay max -corner slow -to $endpoints -format full -digits 1 >> $report_file
}

# Hold enable: the registered hold reaches every clock gate of the issue path
set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == ENA"]
set file [open $report_file a]
puts $file "== hold_enable ([llength $enables] endpoints)"
close $file
report_checks -path_delay max -corner slow -to $enables -format full -digits 1 >> $report_file
