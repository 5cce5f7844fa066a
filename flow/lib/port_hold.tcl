# ============================================================================
# port_hold.tcl : hold delay once per input bit, ahead of fanout
# ============================================================================

# Net behind a port's buffers, where the bit fans out to its registers
proc port_fanout_net {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    while {1} {
        set loads [$net getITerms]
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match {BUF*} [[$inst getMaster] getName]]} {
            return $net
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            return $net
        }
        set net $output
    }
}

proc port_hold_slack {port scene} {
    set path [find_timing_paths -path_delay min -from $port -scenes $scene]
    if {$path eq ""} {
        error "port_hold: [get_full_name $port] has no hold path at $scene"
    }
    get_property $path slack
}

# Smallest cell whose delay covers the need, or the largest
proc port_hold_cell {cells delays need} {
    foreach cell $cells {
        if {[dict get $delays $cell] >= $need} {
            return $cell
        }
    }
    return [lindex $cells end]
}

# The cells take repair's name for hold cells, so that the cell tables count
# them as hold cells behind the input ports
proc insert_port_hold {net cell} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    } else {
        lassign [[$driver getInst] getLocation] x y
    }
    insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name hold -net_name hold_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Each bit gets the delay that its worst register lacks against the target,
# as one hold cell or a short chain right behind its port buffer, so that its
# registers share it. The cell that drives the registers is chosen from the
# loaded delays, and a cell ahead of it from the light ones; one more round
# covers what the estimate missed, and repair adds the rest.
proc delay_input_ports {ports cells loaded_delays light_delays target scene report} {
    unset_dont_use $cells
    set handle [open $report w]
    puts $handle [format "%-16s %9s %9s  %s" port before after cells]

    set before {}
    foreach port $ports {
        dict set before [get_full_name $port] [port_hold_slack $port $scene]
    }

    set inserted {}
    set count 0
    dict for {name slack} $before {
        dict set inserted $name {}
        if {$slack >= $target} {
            continue
        }
        set net  [port_fanout_net $name]
        set need [expr {$target - $slack}]
        set last [port_hold_cell $cells $loaded_delays $need]
        insert_port_hold $net $last
        dict lappend inserted $name $last
        incr count
        set need [expr {$need - [dict get $loaded_delays $last]}]
        while {$need > 0} {
            set cell [port_hold_cell $cells $light_delays $need]
            insert_port_hold $net $cell
            dict lappend inserted $name $cell
            incr count
            set need [expr {$need - [dict get $light_delays $cell]}]
        }
    }
    estimate_parasitics -placement

    dict for {name cells_in} $inserted {
        set port [get_ports $name]
        set slack [port_hold_slack $port $scene]
        if {$slack < $target && [llength $cells_in] > 0} {
            set cell [port_hold_cell $cells $light_delays [expr {$target - $slack}]]
            insert_port_hold [port_fanout_net $name] $cell
            dict lappend inserted $name $cell
            incr count
        }
    }

    # The new cells overlap their port buffers. The legalizer is run on them
    # one at a time, to their nearest free sites, because a whole pass over an
    # overlapped top moved thousands of other cells up to 68 um and cost 57 ps
    # of setup.
    detailed_placement -use_diamond_legalizer
    estimate_parasitics -placement

    set short 0
    dict for {name cells_in} $inserted {
        set after [port_hold_slack [get_ports $name] $scene]
        if {$after < $target} {
            incr short
        }
        puts $handle [format "%-16s %9.1f %9.1f  %s" $name [dict get $before $name] $after [join $cells_in]]
    }
    close $handle
    set_dont_use $cells
    puts "port_hold: $count hold cells on [llength $ports] input bits, $short bits still below $target ps"
}
