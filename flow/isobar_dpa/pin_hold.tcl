# ============================================================================
# pin_hold.tcl : hold delay ahead of the operand chains' first stage, and the
#                trim of the operand ports' hold cells on the routed top
# ============================================================================

# First stages of the operand chains, named PREFIX_0 by the clock stage
proc operand_chain_heads {} {
    set heads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^[ab]_tree_\d+_\d+_0$} [$inst getName]]} {
            lappend heads $inst
        }
    }
    if {[llength $heads] == 0} {
        error "pin_hold: no operand chain found"
    }
    return $heads
}

# Least hold slack of the tile pins behind a chain's first stage
proc chain_hold_slack {head scene} {
    set path [find_timing_paths -path_delay min -through [get_pins [$head getName]/A] -scenes $scene]
    if {$path eq ""} {
        error "pin_hold: [$head getName] has no hold path at $scene"
    }
    get_property $path slack
}

# Every sequence of up to three cells, with its delay and area: the last
# cell drives the first stage, the others drive a hold cell
proc pin_hold_sequences {cells loaded light} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area {}
    foreach cell $cells {
        set master [[ord::get_db] findMaster $cell]
        dict set area $cell [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set heads [list {}]
    foreach first $cells {
        lappend heads [list $first]
        foreach second $cells {
            if {[lsearch $cells $second] >= [lsearch $cells $first]} {
                lappend heads [list $first $second]
            }
        }
    }
    set sequences {}
    foreach head $heads {
        foreach last $cells {
            set delay [dict get $loaded $last]
            set total [dict get $area $last]
            foreach cell $head {
                set delay [expr {$delay + [dict get $light $cell]}]
                set total [expr {$total + [dict get $area $cell]}]
            }
            lappend sequences [list [concat $head [list $last]] $delay $total]
        }
    }
    return $sequences
}

# The sequence of least area whose delay lies between the need and the need
# and the window, else the one of least delay above the need, else the
# longest
proc pin_hold_choice {sequences need window} {
    set best {}
    foreach sequence $sequences {
        lassign $sequence cells delay area
        if {$delay >= $need && $delay <= $need + $window} {
            if {$best eq {} || $area < [lindex $best 2]} {
                set best $sequence
            }
        }
    }
    if {$best ne {}} {
        return [lindex $best 0]
    }
    foreach sequence [lsort -real -index 1 $sequences] {
        if {[lindex $sequence 1] >= $need} {
            return [lindex $sequence 0]
        }
    }
    return [lindex [lsort -real -index 1 $sequences] end 0]
}

# A cell right ahead of the first stage, where the stage's input was driven.
# The stage is kept from repair, so it is released for the insertion.
# The cells take repair's name for hold cells, so that the cell tables count
# them as hold cells ahead of stage 0.
proc insert_pin_hold {head cell} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$head getLocation] x y
    set inst_name [$head getName]
    set net [[$head findITerm A] getNet]
    set kept [$net isDoNotTouch]
    $head setDoNotTouch 0
    $net setDoNotTouch 0
    insert_buffer -load_pins [list $inst_name/A] -buffer_cell $cell -buffer_name hold -net_name hold_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $net setDoNotTouch $kept
    set head [[ord::get_db_block] findInst $inst_name]
    $head setDoNotTouch 1
    return [[$head findITerm A] getNet]
}

# Each chain whose least tile pin lies below the target gets the delay it
# lacks, as one to three cells ahead of its first stage, chosen to land
# within the window above the target. One more round adds a cell where the
# estimate fell short, or takes the last cell a size down where it overshot.
# The cells and the nets between them are then kept from repair, so that
# later hold rounds with their own margins leave the pins where this put
# them.
proc delay_tile_pins {cells loaded light target window scene report} {
    unset_dont_use $cells
    set sequences [pin_hold_sequences $cells $loaded $light]
    set heads [operand_chain_heads]
    set handle [open $report w]
    puts $handle [format "%-20s %9s %9s  %s" chain before after cells]

    set before {}
    foreach head $heads {
        dict set before [$head getName] [chain_hold_slack $head $scene]
    }

    set inserted {}
    set count 0
    foreach head $heads {
        set name  [$head getName]
        set slack [dict get $before $name]
        dict set inserted $name {}
        if {$slack >= $target} {
            continue
        }
        foreach cell [pin_hold_choice $sequences [expr {$target - $slack}] $window] {
            insert_pin_hold $head $cell
            dict lappend inserted $name $cell
            incr count
        }
    }
    detailed_placement -use_diamond_legalizer
    estimate_parasitics -placement

    # Correction round
    set block [ord::get_db_block]
    foreach head $heads {
        set name [$head getName]
        set cells_in [dict get $inserted $name]
        if {[llength $cells_in] == 0} {
            continue
        }
        set slack [chain_hold_slack $head $scene]
        if {$slack < $target} {
            set cell [lindex $cells 0]
            foreach candidate $cells {
                if {[dict get $loaded $candidate] >= $target - $slack} {
                    set cell $candidate
                    break
                }
            }
            insert_pin_hold $head $cell
            dict lappend inserted $name $cell
            incr count
        } elseif {$slack > $target + $window} {
            set last_cell [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
            set last [[$last_cell getInst] getMaster]
            set index [lsearch $cells [$last getName]]
            for {set k [expr {$index - 1}]} {$k >= 0} {incr k -1} {
                set smaller [lindex $cells $k]
                if {$slack - [dict get $loaded [$last getName]] + [dict get $loaded $smaller] >= $target} {
                    replace_cell [$last_cell getInst] $smaller
                    dict set inserted $name [lreplace $cells_in end end $smaller]
                    break
                }
            }
        }
    }
    detailed_placement -use_diamond_legalizer
    estimate_parasitics -placement

    # Kept from repair: the cells and the nets that they drive
    set short 0
    set over  0
    foreach head $heads {
        set name [$head getName]
        set after [chain_hold_slack $head $scene]
        set cells_in [dict get $inserted $name]
        if {$after < $target} {
            incr short
        } elseif {[llength $cells_in] > 0 && $after > $target + $window} {
            incr over
        }
        set net [[[$block findInst $name] findITerm A] getNet]
        for {set k 0} {$k < [llength $cells_in]} {incr k} {
            set driver [[$net getFirstOutput] getInst]
            $net setDoNotTouch 1
            $driver setDoNotTouch 1
            set net [[$driver findITerm A] getNet]
        }
        puts $handle [format "%-20s %9.1f %9.1f  %s" $name [dict get $before $name] $after [join $cells_in]]
    }
    close $handle
    set_dont_use [lsearch -all -inline -glob $cells HB*]
    puts "pin_hold: $count cells on [llength $heads] operand chains, $short below $target ps, $over above [expr {$target + $window}] ps"
}

# Chains whose least pin fell below the floor after routing get one more
# cell right ahead of the first stage, kept from repair as the others. The
# caller legalizes and routes it.
proc mend_tile_pins {cells loaded floor target scene report} {
    unset_dont_use $cells
    set handle [open $report w]
    puts $handle [format "%-20s %9s  %s" chain before cell]
    set mended 0
    foreach head [operand_chain_heads] {
        set slack [chain_hold_slack $head $scene]
        if {$slack >= $floor} {
            continue
        }
        set cell [lindex $cells end]
        foreach candidate $cells {
            if {[dict get $loaded $candidate] >= $target - $slack} {
                set cell $candidate
                break
            }
        }
        set net [insert_pin_hold $head $cell]
        $net setDoNotTouch 1
        [[$net getFirstOutput] getInst] setDoNotTouch 1
        puts $handle [format "%-20s %9.1f  %s" [$head getName] $slack $cell]
        incr mended
    }
    close $handle
    set_dont_use [lsearch -all -inline -glob $cells HB*]
    puts "pin_hold: $mended chains below $floor ps mended"
}

# Hold repair with the tile's operand pins left out, since the cells ahead
# of the chains' first stages give them their delay. The exception lives in
# this session only.
proc repair_hold_beside_pins {hold_cells margin args} {
    set pins [concat [get_pins u_tile_r*_c*/a_data*] [get_pins u_tile_r*_c*/b_data*]]
    if {[llength $pins] == 0} {
        error "pin_hold: no tile operand pin found"
    }
    set_false_path -hold -to $pins
    repair_hold_with $hold_cells $margin {*}$args
    unset_path_exceptions -hold -to $pins
}

# Least hold slack over every endpoint but the tile's operand pins, which
# their own cells serve and the fast round mends
proc worst_hold_beside_pins {} {
    set pins [concat [get_pins u_tile_r*_c*/a_data*] [get_pins u_tile_r*_c*/b_data*]]
    set_false_path -hold -to $pins
    set slack [worst_slack -min]
    unset_path_exceptions -hold -to $pins
    return $slack
}

# ----------------------------------------------------------------------------
# Trim of the ports' hold cells on the routed top
# ----------------------------------------------------------------------------

# The hold cells behind a port, from the port on, while each net has one load
proc port_hold_chain {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    set chain {}
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return $chain
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $chain
        }
        if {[string match hold* [$inst getName]]} {
            lappend chain $inst
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            return $chain
        }
    }
}

# How much later the register nearest the mean clock arrival on the
# session's wires is clocked, early, than the register that the constraints
# picked when they were read, before the wires (specification, section 11.4)
proc port_budget_offset {clock picked_pin} {
    set nearest [lindex [at_mean_arrival $clock] end]
    set offset [expr {[get_property $nearest arrival_min_rise] - [get_property $picked_pin arrival_min_rise]}]
    return [list $offset [get_full_name $nearest] [get_full_name $picked_pin]]
}

# The largest of a cell's rise and fall delays, A to Y
proc hold_cell_delay {inst} {
    set input  [get_pins [$inst getName]/A]
    set output [get_pins [$inst getName]/Y]
    return [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                      [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
}

# Each port's hold slack counted from the register nearest the mean, as
# sign-off counts it; while a port's cells hold more than the target, the
# largest cell that the surplus covers goes
proc trim_port_hold {ports clock picked_pin target scene report} {
    lassign [port_budget_offset $clock $picked_pin] offset nearest picked
    set handle [open $report w]
    puts $handle [format "budgets counted from %s, %.1f ps after the constraints' pick %s at %s" $nearest $offset $picked $scene]
    puts $handle [format "%-20s %9s %9s  %s" port slack after removed]
    set trims {}
    foreach port $ports {
        set name  [get_full_name $port]
        set slack [expr {[port_hold_slack $port $scene] + $offset}]
        set cells {}
        foreach inst [port_hold_chain $name] {
            lappend cells [list $inst [hold_cell_delay $inst]]
        }
        set left    $slack
        set removed {}
        foreach entry [lsort -real -decreasing -index 1 $cells] {
            lassign $entry inst delay
            if {$left - $delay >= $target} {
                lappend removed [$inst getName]
                set left [expr {$left - $delay}]
            }
        }
        if {[llength $removed] > 0} {
            dict set trims $name $removed
        }
        puts $handle [format "%-20s %9.1f %9.1f  %s" $name $slack $left $removed]
    }
    set names {}
    dict for {name removed} $trims {
        lappend names {*}$removed
    }
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    puts $handle "[llength $names] hold cells removed behind [dict size $trims] ports"
    close $handle
    puts "port_hold: [llength $names] hold cells removed behind [dict size $trims] ports, budgets $offset ps later"
    return [llength $names]
}
