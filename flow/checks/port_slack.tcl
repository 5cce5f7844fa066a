# ============================================================================
# port_slack.tcl : worst setup and hold slack of each port
# ============================================================================

# Every port bit but the clocks, one a line, in ps; INF where no check is
# timed from or to the port
proc write_port_slack {file_name label} {
    set handle [open $file_name w]
    puts $handle "# $label"
    puts $handle [format "# %-28s %-9s %12s %12s" port direction setup hold]
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        puts $handle [format "  %-28s %-9s %12s %12s" [get_full_name $port] [get_property $port direction] \
                          [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
    }
    close $handle
    puts "ports: [llength [all_inputs -no_clocks]] inputs and [llength [all_outputs]] outputs written to $file_name"
}

proc slack_text {value} {
    if {[string is double -strict $value]} {
        return [format %.2f $value]
    }
    return $value
}
