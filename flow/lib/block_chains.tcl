# ============================================================================
# block_chains.tcl : scan chains through hardened blocks
# ============================================================================

# Scan cells, block inputs and ports that a net reaches through buffers and
# inverters, each with the inversion on the way: {kind instance pin inverted}
proc block_chain_reach {net {inverted 0}} {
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
        if {[$inst isBlock]} {
            if {[string match scan_in* $pin]} {
                lappend found [list block $inst $pin $inverted]
            }
        } elseif {$pin eq "SI" && [string match SDF* $master]} {
            lappend found [list flop $inst QN $inverted]
        } elseif {$pin eq "D" && [string match DLL* $master]} {
            lappend found [list latch $inst Q $inverted]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set flips [string match INV* $master]
                lappend found {*}[block_chain_reach $output [expr {$inverted ^ $flips}]]
            }
        }
    }
    return $found
}

# Lengths of a block's own chains from its chain description, and whether
# each chain's output is the data at its input inverted: {chain {cells inverted}}
proc block_chain_lengths {file_name} {
    set lengths {}
    set handle [open $file_name]
    foreach line [split [read $handle] \n] {
        if {[regexp {^# chain (\d+): .*, (\d+) cells, output (true|inverted)} $line -> chain cells sense]} {
            dict set lengths $chain [list $cells [expr {$sense eq "inverted"}]]
        }
    }
    close $handle
    if {[dict size $lengths] == 0} {
        error "chains: $file_name describes no chain"
    }
    return $lengths
}

# Trace each chain from its scan input port through blocks and scan cells to
# its scan output port, and write it one element a line in shift order; a
# block stands for its own chain of that index. A scan flop's QN and a
# block chain whose output is inverted flip the data's sense, which each
# element's line gives at its scan input, and the chain's line at its output.
proc write_block_chains {file_name chain_count scan_in_port scan_out_port block_lengths} {
    set block  [ord::get_db_block]
    set handle [open $file_name w]
    puts $handle [format "# %-5s %-8s %-6s %-48s %-24s %-6s %s" chain position kind instance master cells "data at scan input"]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
        set scan_out "$scan_out_port\[$chain\]"
        set elements {}
        set cells 0
        set inverted 0
        while {1} {
            set reach [block_chain_reach $net $inverted]
            set next  [lsearch -all -inline -not -exact -index 0 $reach port]
            set ends  [lsearch -all -inline -exact -index 1 $reach $scan_out]
            if {[llength $next] == 0 && [llength $ends] == 1} {
                set inverted [lindex $ends 0 3]
                break
            }
            if {[llength $next] != 1} {
                error "chains: chain $chain reaches [llength $next] elements after [llength $elements], from net [$net getName]"
            }
            lassign [lindex $next 0] kind inst pin inverted
            if {$kind eq "block"} {
                if {![regexp {\[(\d+)\]$} $pin -> index]} {
                    error "chains: chain $chain enters [$inst getName] at $pin"
                }
                lassign [dict get $block_lengths $index] length block_inverts
                lappend elements [list block [$inst getName] "[[$inst getMaster] getName] chain $index" $length $inverted]
                incr cells $length
                set inverted [expr {$inverted ^ $block_inverts}]
                set net [[$inst findITerm "$scan_out_port\[$index\]"] getNet]
            } elseif {$kind eq "latch"} {
                # A lockup latch passes the data within the cycle: no shift
                lappend elements [list $kind [$inst getName] [[$inst getMaster] getName] 0 $inverted]
                set net [[$inst findITerm $pin] getNet]
            } else {
                lappend elements [list $kind [$inst getName] [[$inst getMaster] getName] 1 $inverted]
                incr cells
                set inverted [expr {!$inverted}]
                set net [[$inst findITerm $pin] getNet]
            }
        }
        puts $handle [format "# chain %d: %s\[%d\] to %s, %d elements, %d cells, output %s" \
                          $chain $scan_in_port $chain $scan_out [llength $elements] $cells \
                          [expr {$inverted ? "inverted" : "true"}]]
        set position 0
        foreach element $elements {
            lassign $element kind name master length element_inverted
            puts $handle [format "  %-5d %-8d %-6s %-48s %-24s %-6d %s" $chain $position $kind $name $master $length \
                              [expr {$element_inverted ? "inverted" : "true"}]]
            incr position
        }
        puts "chains: chain $chain holds $cells cells in [llength $elements] elements"
    }
    close $handle
}
