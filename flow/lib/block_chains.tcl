# ============================================================================
# block_chains.tcl : scan chains through hardened blocks
# ============================================================================

# Scan cells, block inputs and ports that a net reaches through buffers and
# inverters: {kind instance pin}
proc block_chain_reach {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName] {}]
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
                lappend found [list block $inst $pin]
            }
        } elseif {$pin eq "SI" && [string match SDF* $master]} {
            lappend found [list flop $inst QN]
        } elseif {$pin eq "D" && [string match DLL* $master]} {
            lappend found [list latch $inst Q]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[block_chain_reach $output]
            }
        }
    }
    return $found
}

# Lengths of a block's own chains from its chain description
proc block_chain_lengths {file_name} {
    set lengths {}
    set handle [open $file_name]
    foreach line [split [read $handle] \n] {
        if {[regexp {^# chain (\d+): .*, (\d+) cells} $line -> chain cells]} {
            dict set lengths $chain $cells
        }
    }
    close $handle
    return $lengths
}

# Trace each chain from its scan input port through blocks and scan cells to
# its scan output port, and write it one element a line in shift order; a
# block stands for its own chain of that index
proc write_block_chains {file_name chain_count scan_in_port scan_out_port block_lengths} {
    set block  [ord::get_db_block]
    set handle [open $file_name w]
    puts $handle [format "# %-5s %-8s %-6s %-48s %-24s %s" chain position kind instance master "cells"]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
        set scan_out "$scan_out_port\[$chain\]"
        set elements {}
        set cells 0
        while {1} {
            set reach [block_chain_reach $net]
            set next  [lsearch -all -inline -not -exact -index 0 $reach port]
            if {[llength $next] == 0 && [lsearch -exact -index 1 $reach $scan_out] >= 0} {
                break
            }
            if {[llength $next] != 1} {
                error "chains: chain $chain reaches [llength $next] elements after [llength $elements], from net [$net getName]"
            }
            lassign [lindex $next 0] kind inst pin
            if {$kind eq "block"} {
                if {![regexp {\[(\d+)\]$} $pin -> index]} {
                    error "chains: chain $chain enters [$inst getName] at $pin"
                }
                set length [dict get $block_lengths $index]
                lappend elements [list block [$inst getName] "[[$inst getMaster] getName] chain $index" $length]
                incr cells $length
                set net [[$inst findITerm "$scan_out_port\[$index\]"] getNet]
            } else {
                lappend elements [list $kind [$inst getName] [[$inst getMaster] getName] 1]
                incr cells
                set net [[$inst findITerm $pin] getNet]
            }
        }
        puts $handle [format "# chain %d: %s\[%d\] to %s, %d elements, %d cells" \
                          $chain $scan_in_port $chain $scan_out [llength $elements] $cells]
        set position 0
        foreach element $elements {
            lassign $element kind name master length
            puts $handle [format "  %-5d %-8d %-6s %-48s %-24s %d" $chain $position $kind $name $master $length]
            incr position
        }
        puts "chains: chain $chain holds $cells cells in [llength $elements] elements"
    }
    close $handle
}
