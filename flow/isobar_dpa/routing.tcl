# ============================================================================
# routing.tcl : detailed routing of an ECO round until it closes
# ============================================================================

# Violations in a detailed route report
proc route_violations {report} {
    if {![file exists $report]} {
        error "routing: no report $report"
    }
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

# Detailed route of an ECO round. The crowded south-east corner of the east
# margin, where the drain, the register file and their hold cells meet, can
# leave a few violations that another call with another seed clears; a route
# that stays open after the given seeds stops the flow.
proc detailed_route_closed {report seeds} {
    detailed_route -output_drc $report -verbose 1
    set count [route_violations $report]
    foreach seed $seeds {
        if {$count == 0} {
            break
        }
        puts "routing: $count violations left, routing again with seed $seed"
        detailed_route -or_seed $seed -output_drc $report -verbose 1
        set count [route_violations $report]
    }
    if {$count > 0} {
        error "routing: $count violations left in $report"
    }
    puts "routing: $report closed"
}
