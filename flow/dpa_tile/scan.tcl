# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# Drop a net that drives nothing, with the ties and buffers that fed only it
proc drop_dead_logic {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            drop_dead_logic $input
        }
    }
}

# Replace each flop by its scan twin and join scan enables
proc swap_scan_flops {scan_twins scan_enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm $scan_enable_port] getNet]

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $scan_twins $master_name]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $scan_enable
        incr swapped
    }

    # Inferred clock gates open in shift too, so the chains see every clock
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set test_enable [$inst findITerm SE]
        set old_net [$test_enable getNet]
        if {$old_net ne "NULL" && [$old_net getName] eq [$scan_enable getName]} {
            continue
        }
        $test_enable disconnect
        $test_enable connect $scan_enable
        drop_dead_logic $old_net
        incr gates
    }
    puts "scan: $swapped flops swapped, $gates clock gates joined to $scan_enable_port"
}

# Serpentine order of flops in bands of the given height
proc serpentine {flops band upward} {
    set banded {}
    foreach flop $flops {
        lassign $flop inst x y
        lappend banded [list $inst $x $y [expr {int(floor($y / $band))}]]
    }
    set bands [lsort -integer -unique [lmap flop $banded { lindex $flop 3 }]]
    if {!$upward} {
        set bands [lreverse $bands]
    }
    set order {}
    set eastward 1
    foreach index $bands {
        set row [lsort -real -index 1 [lsearch -all -inline -index 3 $banded $index]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}[lmap flop $row { lindex $flop 0 }]
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Stitch scan flops into chains by location, west to east
proc stitch_scan_chains {chain_count band_um scan_in_port scan_out_port} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set band  [expr {$band_um * $dbu}]

    set flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match SDFH* [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
    }
    set flops [lsort -real -index 1 $flops]
    set total [llength $flops]

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last  [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lrange $flops $first $last]

        # Out along the strip's west half, back along its east half
        set half  [expr {[llength $strip] / 2}]
        set order [concat \
            [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
            [serpentine [lrange $strip $half end] $band 0]]

        set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
            $scan_in connect $net
        }
        foreach inst $order {
            set shift_in [$inst findITerm SI]
            $shift_in disconnect
            $shift_in connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
        }

        set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
        set old_net [$scan_out getNet]
        if {$old_net ne "NULL"} {
            $scan_out disconnect
            drop_dead_logic $old_net
        }
        $scan_out connect $net
        puts "scan: chain $chain holds [llength $order] flops"
    }
}
