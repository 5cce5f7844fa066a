# ============================================================================
# chain_order.tcl : scan chain order by clock branch, after the tree
# ============================================================================

# Clock arrival of a register, midway between early and late
proc register_arrival {inst} {
    set pin [get_pins [$inst getName]/CLK]
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# Centre of an instance in um
proc inst_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Scan flops that a segment holds, in shift order, from its head net up to
# the first element that is not a scan flop: a latch, a block or a port.
# Returns {flops end} where end is {kind object}.
proc segment_flops {net} {
    set flops {}
    while {1} {
        set reach {}
        foreach element [block_chain_reach $net 0] {
            if {[lindex $element 0] ne "port" || [string match scan_out* [lindex $element 1]]} {
                lappend reach $element
            }
        }
        if {[llength $reach] != 1} {
            error "chain_order: net [$net getName] reaches [llength $reach] chain elements"
        }
        lassign [lindex $reach 0] kind object pin
        if {$kind ne "flop"} {
            return [list $flops [list $kind $object $pin]]
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }
}

# Input pin that ends a segment: a latch's D, a block's scan input, or the
# input of the cell that drives a scan output port
proc segment_end_pin {end} {
    lassign $end kind object pin
    switch $kind {
        latch { return [$object findITerm D] }
        block { return [$object findITerm $pin] }
        port {
            set net [[[ord::get_db_block] findBTerm $object] getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
                return [[ord::get_db_block] findBTerm $object]
            }
            return [[$driver getInst] findITerm A]
        }
    }
    error "chain_order: a segment ends on $kind"
}

# Order of a segment's flops: one group for each clock net that feeds them
# (a leaf of the tree, below a buffer or a clock gate), groups from the
# latest clock arrival to the earliest, and each group walked from the
# flop nearest to where the last one left off
proc branch_order {flops start} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ranked {}
    dict for {net members} $groups {
        set total 0.0
        foreach inst $members {
            set total [expr {$total + [register_arrival $inst]}]
        }
        lappend ranked [list $net [expr {$total / [llength $members]}]]
    }
    set order {}
    lassign $start x y
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        set left [lmap inst [dict get $groups [lindex $entry 0]] { list $inst {*}[inst_centre $inst] }]
        while {[llength $left] > 0} {
            set best 0
            set least inf
            set index 0
            foreach item $left {
                set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
                if {$distance < $least} {
                    set least $distance
                    set best  $index
                }
                incr index
            }
            lassign [lindex $left $best] inst x y
            lappend order $inst
            set left [lreplace $left $best $best]
        }
    }
    return $order
}

# Join the flops in the given order between a head net and an end pin. Each
# flop's scan input moves to the QN net of the flop before it; buffers and
# inverters that fed only old links are dropped.
proc restitch_segment {head order end_pin} {
    set block [ord::get_db_block]
    set old_nets {}
    set net $head
    foreach inst $order {
        set shift_in [$inst findITerm SI]
        set old [$shift_in getNet]
        if {$old ne "NULL" && $old ne $net} {
            $shift_in disconnect
            $shift_in connect $net
            lappend old_nets [$old getName]
        }
        set net [[$inst findITerm QN] getNet]
    }
    set old [$end_pin getNet]
    if {$old ne $net} {
        $end_pin disconnect
        $end_pin connect $net
        lappend old_nets [$old getName]
    }
    foreach name [lsort -unique $old_nets] {
        set old [$block findNet $name]
        if {$old ne "NULL"} {
            drop_unloaded_net $old
        }
    }
}

# Drop a net that drives no input and no port, with the buffers and
# inverters that drove only it
proc drop_unloaded_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return
        }
    }
    odb::dbNet_destroy $net
    set inputs {}
    foreach inst $drivers {
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL"} {
            lappend inputs [$input getName]
        }
        odb::dbInst_destroy $inst
    }
    foreach name $inputs {
        set input [[ord::get_db_block] findNet $name]
        if {$input ne "NULL"} {
            drop_unloaded_net $input
        }
    }
}

# Order every segment that starts on one of the given head nets by clock
# branch, and return the count of flops ordered
proc order_segments_by_branch {heads} {
    set count 0
    foreach head $heads {
        lassign [segment_flops $head] flops end
        if {[llength $flops] == 0} {
            continue
        }
        set end_pin [segment_end_pin $end]
        set driver [$head getFirstOutput]
        set start [expr {$driver ne "NULL" ? [inst_centre [$driver getInst]] : [inst_centre [lindex $flops 0]]}]
        restitch_segment $head [branch_order $flops $start] $end_pin
        incr count [llength $flops]
    }
    return $count
}

# Head nets of chains that begin on scan flops behind their scan input
# ports: the net on the first flop's scan input, so that port buffers stay
proc port_chain_heads {chain_count scan_in_port} {
    set block [ord::get_db_block]
    set heads {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
        set first [lindex [segment_flops $net] 0 0]
        if {$first eq ""} {
            error "chain_order: chain $chain has no flop behind $scan_in_port"
        }
        lappend heads [[$first findITerm SI] getNet]
    }
    return $heads
}

# Clock pins from a register up to its clock's source, nearest first: the
# output of each buffer, inverter and clock gate, then the port or block pin
proc clock_path {inst} {
    set pins {}
    set iterm [$inst findITerm CLK]
    while {1} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            lappend pins [[lindex [$net getBTerms] 0] getName]
            return $pins
        }
        set source [$driver getInst]
        lappend pins "[$source getName]/[[$driver getMTerm] getName]"
        if {[$source isBlock]} {
            return $pins
        }
        set iterm [$source findITerm [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]]
    }
}

# Early and late arrival of the rising clock at a pin or port of a clock path
proc clock_arrival {name} {
    set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    return [list [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
}

# Scan element that launches into a flop's scan input, through buffers and
# inverters: {kind inst hold_cells}
proc link_source {inst} {
    set net [[$inst findITerm SI] getNet]
    set hold_cells 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list port {} $hold_cells]
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[$source isBlock]} {
            return [list block $source $hold_cells]
        }
        if {[string match SDF* $master]} {
            return [list flop $source $hold_cells]
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return [list other $source $hold_cells]
        }
        if {[string match hold* [$source getName]]} {
            incr hold_cells
        }
        set net [[$source findITerm A] getNet]
    }
}

# Skew of every link between two scan flops, beyond the point where their
# clock paths part: late arrival at the capturing flop against early arrival
# at the launching one, both counted from that point. Written one link a
# line, after counts by skew, with the hold cells on the links.
proc write_chain_links {file_name} {
    set block [ord::get_db_block]
    set bins  {0 5 10 15 20 30}
    set counts [lrepeat [expr {[llength $bins] + 1}] 0]
    set cells  [lrepeat [expr {[llength $bins] + 1}] 0]
    set lines {}
    set others 0
    set other_cells 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [link_source $inst] kind source hold_cells
        if {$kind ne "flop"} {
            incr others
            incr other_cells $hold_cells
            continue
        }
        set launch  [lreverse [clock_path $source]]
        set capture [lreverse [clock_path $inst]]
        set common [lindex $launch 0]
        foreach a $launch b $capture {
            if {$a ne $b} {
                break
            }
            set common $a
        }
        lassign [clock_arrival $common] common_early common_late
        set launch_early  [lindex [clock_arrival [$source getName]/CLK] 0]
        set capture_late  [lindex [clock_arrival [$inst getName]/CLK] 1]
        set skew [expr {($capture_late - $common_late) - ($launch_early - $common_early)}]
        set bin 0
        while {$bin < [llength $bins] && $skew > [lindex $bins $bin]} {
            incr bin
        }
        lset counts $bin [expr {[lindex $counts $bin] + 1}]
        lset cells  $bin [expr {[lindex $cells $bin] + $hold_cells}]
        lappend lines [format "%8.1f %3d %-48s %-48s %s" $skew $hold_cells [$source getName] [$inst getName] $common]
    }

    set handle [open $file_name w]
    puts $handle [format "# %-16s %8s %12s" "skew (ps)" links "hold cells"]
    set low -inf
    for {set bin 0} {$bin <= [llength $bins]} {incr bin} {
        set high [expr {$bin < [llength $bins] ? [lindex $bins $bin] : "inf"}]
        puts $handle [format "  %-16s %8d %12d" "$low to $high" [lindex $counts $bin] [lindex $cells $bin]]
        set low $high
    }
    puts $handle [format "  %-16s %8d %12d" "not flop to flop" $others $other_cells]
    puts $handle [format "# %8s %3s %-48s %-48s %s" skew "hold" launch capture "common point"]
    puts $handle [join [lsort -real -decreasing -index 0 $lines] \n]
    close $handle
    puts "chain_order: [llength $lines] links between scan flops written to $file_name"
}
