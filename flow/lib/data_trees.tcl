# ============================================================================
# data_trees.tcl : planned operand and result repeater chains
# ============================================================================

# Loads that a net reaches through buffers and inverters, each with the
# inversions on the way, and the nets passed: {{{iterm inverted} ...} {net ...}}
proc buffered_loads {net {inverted 0}} {
    set loads {}
    set nets  [list [$net getName]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$inst isBlock] && [regexp {^(BUF|HB|INV)} $master] && ![$inst isDoNotTouch]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lassign [buffered_loads $output [expr {$inverted ^ [string match INV* $master]}]] more more_nets
                lappend loads {*}$more
                lappend nets {*}$more_nets
            }
            continue
        }
        lappend loads [list $iterm $inverted]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            error "data_trees: [$net getName] reaches port [$bterm getName]"
        }
    }
    return [list $loads $nets]
}

# Chain of repeaters from a source net. Stage k stands at the k-th point and
# drives its own loads and the next stage; the last stage drives the rest.
# The first stage inverts where the source's sense needs it. Returns the
# chain's cells and nets.
proc build_repeater_chain {prefix source_net points stage_loads buffer inverter invert} {
    set dbu    [[ord::get_db_block] getDefUnits]
    set master [[ord::get_db] findMaster $buffer]
    set half   [expr {[$master getWidth] / 2.0 / $dbu + 0.3}]
    set cells {}
    set nets  {}
    set count [llength $points]
    for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $points $k] x y axis
        set name [expr {$k == 0 && $invert ? $inverter : $buffer}]
        lappend cells [place_tree_cell ${prefix}_$k $name {*}[row_point $x $y $axis $half]]
    }
    foreach loads $stage_loads {
        foreach pin $loads {
            if {[$pin getNet] ne "NULL"} {
                $pin disconnect
            }
        }
    }
    [[lindex $cells 0] findITerm A] connect $source_net
    for {set k 0} {$k < $count} {incr k} {
        set loads [lindex $stage_loads $k]
        if {$k < $count - 1} {
            lappend loads [[lindex $cells [expr {$k + 1}]] findITerm A]
        }
        lappend nets [drive_pins ${prefix}_${k}_out SIGNAL [[lindex $cells $k] findITerm Y] $loads]
    }
    return [list $cells $nets]
}

# Remove buffers left without loads on the named nets of an old tree
proc remove_old_tree {net_names} {
    set block [ord::get_db_block]
    set removed 0
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            incr removed [remove_dangling_drivers $net]
        }
    }
    return $removed
}

# Operand chains: each bit of an A row or a B column goes from its issue
# register to a repeater at the edge of the first tile, and on to one at the
# channel before each further tile; the third stage drives the last two
# tiles. The net from the register to the first stage is left to repair,
# so that hold delay that the first tile needs stands once, ahead of all four.
# tiles_in_order: {{inst edge_coordinate} ...} from the source side.
proc build_operand_chain {prefix tiles_in_order pin_name axis channel buffer inverter} {
    set pins [lmap entry $tiles_in_order { [lindex $entry 0] findITerm $pin_name }]
    lassign [driving_register [lindex $pins 0]] register_output inversions
    set old_nets {}
    foreach pin $pins {
        lassign [driving_register $pin] other other_inversions
        if {$other ne $register_output || $other_inversions != $inversions} {
            return {}
        }
        lappend old_nets [[$pin getNet] getName]
    }
    lassign [pin_centre [lindex $pins 0]] pin_x pin_y

    # Stage points: before the first tile's edge, then mid-channel before
    # the second and the third
    set points {}
    foreach entry [lrange $tiles_in_order 0 2] step {1.5 0 0} {
        lassign $entry tile edge
        set offset [expr {$step > 0 ? $step : $channel / 2.0}]
        if {$axis eq "x"} {
            lappend points [list [expr {$edge - $offset}] $pin_y x]
        } else {
            lappend points [list $pin_x [expr {$edge - $offset}] y]
        }
    }
    set stage_loads [list [list [lindex $pins 0]] [list [lindex $pins 1]] [lrange $pins 2 end]]
    set chain [build_repeater_chain $prefix [$register_output getNet] $points $stage_loads \
                   $buffer $inverter [expr {$inversions % 2}]]
    remove_old_tree $old_nets
    return $chain
}

# Result chains: a result pin of a tile that is not in the last column
# drives a repeater in each channel east of it, the last of which drives
# the drain's loads. Loads of mixed sense are left to repair.
proc build_result_chain {prefix pin channel_xs buffer inverter} {
    set net [$pin getNet]
    if {$net eq "NULL" || [llength $channel_xs] == 0} {
        return {}
    }
    lassign [buffered_loads $net] loads old_nets
    set senses [lsort -unique [lmap load $loads { lindex $load 1 }]]
    if {[llength $senses] != 1 || [llength $loads] == 0} {
        return {}
    }
    lassign [pin_centre $pin] pin_x pin_y
    set points [lmap x $channel_xs { list $x $pin_y x }]
    set stage_loads [lrepeat [llength $points] {}]
    lset stage_loads end [lmap load $loads { lindex $load 0 }]

    # An inverted sense is taken by the first stage
    set chain [build_repeater_chain $prefix $net $points $stage_loads $buffer $inverter [lindex $senses 0]]
    remove_old_tree [lrange $old_nets 1 end]
    return $chain
}
