# ============================================================================
# pins.tcl : port queries and pin placement along die edges
# ============================================================================

# Port names of a bus, lowest bit first
proc bus_ports {bus} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $bus} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Spans of a layer's supply wires across an edge axis, widened by a clearance
proc supply_spans {layer_name axis clearance_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {$axis eq "x"} {
                    set low [$box xMin]
                    set high [$box xMax]
                } else {
                    set low [$box yMin]
                    set high [$box yMax]
                }
                lappend spans [list [expr {double($low) / $dbu - $clearance_um}] \
                                    [expr {double($high) / $dbu + $clearance_um}]]
            }
        }
    }
    return $spans
}

# Place ports in the given order, evenly over a stretch of one die edge, on free tracks
proc place_edge_pins {ports edge layer_name low_um high_um {blocked {}}} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set die   [$block getDieArea]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]

    if {$edge in {west east}} {
        set coordinates [$grid getGridY]
    } else {
        set coordinates [$grid getGridX]
    }
    set tracks {}
    foreach coordinate $coordinates {
        set position [expr {double($coordinate) / $dbu}]
        if {$position < $low_um || $position > $high_um} {
            continue
        }
        set free 1
        foreach span $blocked {
            if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend tracks $position
        }
    }

    set count [llength $ports]
    if {$count > [llength $tracks]} {
        error "pins: $count ports need more than the [llength $tracks] free $layer_name tracks on the $edge edge"
    }
    set step [expr {double([llength $tracks]) / $count}]
    set index 0
    foreach port $ports {
        set position [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        switch $edge {
            west  { set location [list 0.0 $position] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
            south { set location [list $position 0.0] }
            north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
        }
        place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
        incr index
    }
}
