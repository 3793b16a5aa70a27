# Stage reports

# Write setup paths at ss and hold paths at ff, with a summary of both
proc report_stage_timing {stage} {
    global reports_dir
    report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports_dir/${stage}_setup.rpt
    report_checks -path_delay min -scenes ff -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports_dir/${stage}_hold.rpt
    set figures [list \
        setup_wns_ss [worst_slack -max -scene ss] setup_tns_ss [total_negative_slack -max -scene ss] \
        hold_wns_ff [worst_slack -min -scene ff] hold_tns_ff [total_negative_slack -min -scene ff] \
        hold_wns_ss [worst_slack -min -scene ss]]
    set channel [open $reports_dir/${stage}_summary.txt w]
    foreach {name value} $figures { puts $channel [format "%s %.1f" $name $value] }
    close $channel
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout >> $reports_dir/${stage}_summary.txt
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at ss; hold WNS %.1f ps, TNS %.1f ps at ff" $stage \
        {*}[lmap name {setup_wns_ss setup_tns_ss hold_wns_ff hold_tns_ff} { dict get $figures $name }]]
}

# Count the router's markers in its report
proc count_route_violations {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
