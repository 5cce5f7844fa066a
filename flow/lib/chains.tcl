# ============================================================================
# chains.tcl : scan chain tracing and the chain description
# ============================================================================

# Scan cells and ports that a net reaches through buffers and inverters, each
# with the inversion on the way: {kind object output inverted}
proc chain_reach {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName] {} $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
            lappend found [list flop $inst QN $inverted]
        } elseif {$pin eq "D" && [string match DLL* $master]} {
            lappend found [list latch $inst Q $inverted]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set flips [string match INV* $master]
                lappend found {*}[chain_reach $output [expr {$inverted ^ $flips}]]
            }
        }
    }
    return $found
}

# Trace each chain from its scan input port to its scan output port; a scan
# flop's QN inverts, so the data's sense is kept for each cell
proc trace_scan_chains {chain_count scan_in_port scan_out_port} {
    set block  [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
        set inverted 0
        set stages {}
        set scan_out "$scan_out_port\[$chain\]"
        while {1} {
            set reach [chain_reach $net $inverted]
            set cells [lsearch -all -inline -not -exact -index 0 $reach port]
            set ends  [lsearch -all -inline -exact -index 1 $reach $scan_out]
            if {[llength $cells] == 0 && [llength $ends] == 1} {
                set inverted [lindex $ends 0 3]
                break
            }
            if {[llength $cells] != 1} {
                error "chains: chain $chain reaches [llength $cells] scan cells after [llength $stages] cells, from net [$net getName]"
            }
            lassign [lindex $cells 0] kind inst output inverted
            lappend stages [list $kind [$inst getName] [[$inst getMaster] getName] $inverted]
            if {$kind eq "flop"} {
                set inverted [expr {!$inverted}]
            }
            set net [[$inst findITerm $output] getNet]
        }
        lappend chains [list $chain $stages $inverted]
    }
    return $chains
}

# Write the chains as a table, one scan cell a line in shift order
proc write_scan_chains {file_name chain_count scan_in_port scan_out_port} {
    set handle [open $file_name w]
    puts $handle [format "# %-5s %-8s %-6s %-56s %-24s %s" chain position kind instance master "data at scan input"]
    foreach entry [trace_scan_chains $chain_count $scan_in_port $scan_out_port] {
        lassign $entry chain stages inverted
        puts $handle [format "# chain %d: %s\[%d\] to %s\[%d\], %d cells, output %s" \
                          $chain $scan_in_port $chain $scan_out_port $chain [llength $stages] \
                          [expr {$inverted ? "inverted" : "true"}]]
        set position 0
        foreach stage $stages {
            lassign $stage kind name master stage_inverted
            puts $handle [format "  %-5d %-8d %-6s %-56s %-24s %s" $chain $position $kind $name $master \
                              [expr {$stage_inverted ? "inverted" : "true"}]]
            incr position
        }
        puts "chains: chain $chain holds [llength $stages] cells"
    }
    close $handle
}
