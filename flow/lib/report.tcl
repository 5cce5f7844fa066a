# ============================================================================
# report.tcl : timing, design rule and area reports of a stage
# ============================================================================

# Write a stage's reports and print its summary
proc report_stage {build_dir name {path_count 20}} {
    set report_dir $build_dir/reports
    file mkdir $report_dir

    set fields {slew cap input_pins fanout}
    report_checks -path_delay max -group_path_count $path_count -fields $fields -digits 1 \
        > $report_dir/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -fields $fields -digits 1 \
        > $report_dir/$name.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $report_dir/$name.drv.rpt

    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns  [worst_slack -min]
    set summary [format "%-12s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
                     $name $setup_wns $setup_tns $hold_wns]
    with_output_to_variable area_text { report_design_area }
    puts $summary
    puts $area_text
    set handle [open $report_dir/$name.summary.rpt w]
    puts $handle $summary
    puts $handle $area_text
    close $handle
}

# Write a clock's insertion delay and skew at the registers for each corner
proc report_insertion {build_dir name clock corners} {
    set report_dir $build_dir/reports
    file mkdir $report_dir

    set handle [open $report_dir/$name.clock.rpt w]
    foreach corner $corners {
        with_output_to_variable latency_text { report_clock_latency -clock $clock -corner $corner -digits 1 }
        with_output_to_variable skew_text    { report_clock_skew -clock $clock -corner $corner -digits 1 }
        set summary [format "%-12s %s %-5s mean insertion %6.1f ps" \
                         $name $clock $corner [mean_clock_arrival $clock $corner]]
        puts $summary
        puts $handle $summary
        puts $handle $latency_text
        puts $handle $skew_text
    }
    close $handle
}
