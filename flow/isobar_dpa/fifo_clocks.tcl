# ============================================================================
# fifo_clocks.tcl : each operand FIFO's registers brought to one clock
#                   arrival on the routed top, and the tile pins' hold cells
#                   that a later issue register leaves over
# ============================================================================

# Registers' clock pins behind a clock gate's output, through the tree's
# buffers, as odb pins
proc fifo_gated_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pins {*}[fifo_gated_pins $output]
            }
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

# Each FIFO's groups as a dict {fifo {group {points pins}}}: the issue
# register and each entry behind their clock gates, whose clock pin takes
# the delay, and the read pointer's flops on the ungated tree, whose clock
# pins take it, one point for each net that drives them. The groups are
# those of the flat check's FIFO skew report.
proc fifo_clock_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^(u_fifo_[a-z0-9]+)\.u_issue_gate\.u_icg$} $name -> fifo]} {
            set group issue
        } elseif {[regexp {^(u_fifo_[a-z0-9]+)\.g_entry\[(\d+)\]\.u_entry_gate\.u_icg$} $name -> fifo entry]} {
            set group entry_$entry
        } elseif {[regexp {^(u_fifo_[a-z0-9]+)\.read_pointer\[\d+\]} $name -> fifo]} {
            set pin [$inst findITerm CLK]
            set net [$pin getNet]
            if {$net eq "NULL"} {
                error "fifo_clocks: $name has no clock"
            }
            dict set groups $fifo read_pointer points [$net getName] \
                [concat [fifo_point_pins $groups $fifo [$net getName]] [list $pin]]
            continue
        } else {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} {
            error "fifo_clocks: $name drives no clock"
        }
        set pins [fifo_gated_pins $gated]
        if {[llength $pins] == 0} {
            error "fifo_clocks: $name clocks no register"
        }
        dict set groups $fifo $group points [[[$inst findITerm CLK] getNet] getName] [list [$inst findITerm CLK]]
        dict set groups $fifo $group pins $pins
    }
    dict for {fifo members} $groups {
        if {![dict exists $members issue] || ![dict exists $members read_pointer]} {
            error "fifo_clocks: $fifo lacks its issue register or read pointer"
        }
        set pins {}
        dict for {net point_pins} [dict get $members read_pointer points] {
            lappend pins {*}$point_pins
        }
        dict set groups $fifo read_pointer pins $pins
    }
    if {[dict size $groups] == 0} {
        error "fifo_clocks: no operand FIFO found"
    }
    return $groups
}

proc fifo_point_pins {groups fifo net_name} {
    if {[dict exists $groups $fifo read_pointer points $net_name]} {
        return [dict get $groups $fifo read_pointer points $net_name]
    }
    return {}
}

proc fifo_sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean early arrival of the rising clock at a group's registers, as the
# flat check's FIFO skew report reads it
proc fifo_group_arrival {pins} {
    set total 0.0
    foreach iterm $pins {
        set arrival [get_property [fifo_sta_pin $iterm] arrival_min_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e29} {
            error "fifo_clocks: [[$iterm getInst] getName] has no clock arrival"
        }
        set total [expr {$total + $arrival}]
    }
    return [expr {$total / [llength $pins]}]
}

# The group that the others meet: the latest of the issue register and the
# entries, since a delay can only be added
proc fifo_target {members} {
    set target {}
    dict for {group member} $members {
        if {$group eq "read_pointer"} {
            continue
        }
        set arrival [fifo_group_arrival [dict get $member pins]]
        if {$target eq {} || $arrival > $target} {
            set target $arrival
        }
    }
    return $target
}

# Groups more than the tolerance before their FIFO's latest group
proc fifo_clock_misses {tolerance} {
    set misses 0
    dict for {fifo members} [fifo_clock_groups] {
        set target [fifo_target $members]
        dict for {group member} $members {
            if {$target - [fifo_group_arrival [dict get $member pins]] > $tolerance} {
                incr misses
            }
        }
    }
    return $misses
}

# A delay cell ahead of the pins on one net, beside them. The net is
# released for the insertion and kept again; the cell and its own net are
# kept once its size is chosen.
proc insert_fifo_delay {net_name pins cell name} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set net   [$block findNet $net_name]
    set x 0.0
    set y 0.0
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] px py
        set x [expr {$x + double($px) / $dbu / [llength $pins]}]
        set y [expr {$y + double($py) / $dbu / [llength $pins]}]
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set load_names [lmap iterm $pins { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    insert_buffer -load_pins $load_names -buffer_cell $cell -buffer_name $name -net_name $name -location [list $x $y]
    $net setDoNotTouch $kept
    # The command numbers the names that it is given: the cell is the one
    # that now drives the loads
    set output [[lindex $pins 0] getNet]
    set driver [$output getFirstOutput]
    if {$driver eq "NULL" || [$output getName] eq $net_name} {
        error "fifo_clocks: no delay cell was inserted ahead of $load_names"
    }
    $output setSigType CLOCK
    return [list [$driver getInst] [$output getName]]
}

proc fifo_pins_arrival {pins} {
    set total 0.0
    foreach iterm $pins {
        set total [expr {$total + [get_property [fifo_sta_pin $iterm] arrival_min_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# A group's mean arrival with the delay cells in: the session's wires end at
# the first cell's input, whose net may have lost its extracted wire with
# the edit, so each point counts from its arrival before the first cell. A
# gate's point is its clock pin, and its registers count from it; the read
# pointer's points are its flops' own clock pins.
proc fifo_point_correction {point} {
    lassign $point net_name pins upstream first_input
    if {$first_input eq {}} {
        return 0.0
    }
    return [expr {$upstream - [get_property [get_pins $first_input] arrival_min_rise]}]
}

proc fifo_corrected_arrival {points pins} {
    if {[llength $points] == 1} {
        return [expr {[fifo_group_arrival $pins] + [fifo_point_correction [lindex $points 0]]}]
    }
    set total 0.0
    set count 0
    foreach point $points {
        set correction [fifo_point_correction $point]
        foreach iterm [lindex $point 1] {
            set total [expr {$total + [get_property [fifo_sta_pin $iterm] arrival_min_rise] + $correction}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# Each group more than the tolerance before its FIFO's latest group gets
# delay cells ahead of its clock points, one at a time: each cell takes the
# size whose arrival lands nearest the target, and none is added where the
# group already lies nearer without it. The new nets have no wires yet, and
# each cell stands beside its loads.
proc align_fifo_clocks {cells tolerance most report} {
    set block [ord::get_db_block]
    set handle [open $report w]
    puts $handle [format "%-10s %-13s %9s %9s %9s  %s" fifo group target before after cells]
    set added 0
    dict for {fifo members} [fifo_clock_groups] {
        set target [fifo_target $members]
        dict for {group member} $members {
            set pins   [dict get $member pins]
            set before [fifo_group_arrival $pins]
            set arrival $before
            set used {}
            set points {}
            dict for {net_name point_pins} [dict get $member points] {
                lappend points [list $net_name $point_pins [fifo_pins_arrival $point_pins] {}]
            }
            while {$target - $arrival > $tolerance && [llength $used] < $most} {
                set next {}
                set names {}
                foreach point $points {
                    lassign $point net_name point_pins upstream first_input
                    set name [string map {[ _ ] _ . _ \\ {} $ _} "${fifo}_${group}_clock_delay_[llength $used]_[llength $names]"]
                    lassign [insert_fifo_delay $net_name $point_pins [lindex $cells 0] $name] inst output
                    set name [$inst getName]
                    if {$first_input eq {}} {
                        set first_input $name/A
                    }
                    lappend next [list $output $point_pins $upstream $first_input]
                    lappend names $name
                }
                # Each size in turn; the nearest to the target stays, or none
                set best [list [expr {abs($target - $arrival)}] none]
                foreach cell $cells {
                    foreach name $names {
                        replace_cell [$block findInst $name] $cell
                    }
                    set trial [fifo_corrected_arrival $next $pins]
                    if {abs($target - $trial) < [lindex $best 0]} {
                        set best [list [expr {abs($target - $trial)}] $cell $trial]
                    }
                }
                if {[lindex $best 1] eq "none"} {
                    remove_buffers {*}$names
                    break
                }
                foreach name $names {
                    set inst [$block findInst $name]
                    replace_cell $inst [lindex $best 1]
                    $inst setDoNotTouch 1
                    [[$inst findITerm Y] getNet] setDoNotTouch 1
                }
                set arrival [lindex $best 2]
                lappend used [lindex $best 1]
                incr added [llength $names]
                set points $next
            }
            puts $handle [format "%-10s %-13s %9.1f %9.1f %9.1f  %s" $fifo $group $target $before $arrival [join $used]]
        }
    }
    puts $handle "$added delay cells"
    close $handle
    puts "fifo_clocks: $added delay cells ahead of the FIFOs' clock points"
    return $added
}

# ----------------------------------------------------------------------------
# Tile pins
# ----------------------------------------------------------------------------

# The hold cells right ahead of a chain's first stage, nearest first
proc tile_pin_cells {head} {
    set cells {}
    set net [[$head findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set loads [lsearch -all -inline [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]
        if {![string match hold* [$inst getName]] || [llength $loads] != 1} {
            break
        }
        lappend cells $inst
        set net [[$inst findITerm A] getNet]
    }
    return $cells
}

# A chain whose least tile pin lies above the target and the window, since
# its issue register now comes later, loses the largest of its cells that
# the surplus covers, while one does. The cells left, the nets between them
# and the first stage stay kept from repair.
proc trim_tile_pins {target window scene report} {
    set block [ord::get_db_block]
    set handle [open $report w]
    puts $handle [format "%-20s %9s %9s  %s" chain slack after removed]
    set names {}
    set chains 0
    foreach head [operand_chain_heads] {
        set slack [chain_hold_slack $head $scene]
        if {$slack <= $target + $window} {
            continue
        }
        set cells {}
        foreach inst [tile_pin_cells $head] {
            lappend cells [list $inst [hold_cell_delay $inst]]
        }
        set left $slack
        set removed {}
        foreach entry [lsort -real -decreasing -index 1 $cells] {
            lassign $entry inst delay
            if {$left - $delay >= $target} {
                lappend removed [$inst getName]
                set left [expr {$left - $delay}]
            }
        }
        puts $handle [format "%-20s %9.1f %9.1f  %s" [$head getName] $slack $left $removed]
        if {[llength $removed] == 0} {
            continue
        }
        incr chains
        foreach name $removed {
            set inst [$block findInst $name]
            $inst setDoNotTouch 0
            [[$inst findITerm A] getNet] setDoNotTouch 0
            [[$inst findITerm Y] getNet] setDoNotTouch 0
        }
        set head_name [$head getName]
        $head setDoNotTouch 0
        remove_buffers {*}$removed
        lappend names {*}$removed
        set head [$block findInst $head_name]
        $head setDoNotTouch 1
        set net [[$head findITerm A] getNet]
        foreach inst [tile_pin_cells $head] {
            $net setDoNotTouch 1
            $inst setDoNotTouch 1
            set net [[$inst findITerm A] getNet]
        }
    }
    puts $handle "[llength $names] hold cells removed ahead of $chains chains"
    close $handle
    puts "pin_hold: [llength $names] cells removed ahead of $chains chains above [expr {$target + $window}] ps"
    return [llength $names]
}
