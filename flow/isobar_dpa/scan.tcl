# ============================================================================
# scan.tcl : top scan flop swap and chain stitching around the die
# ============================================================================

# Drop a net whose only remaining pins are tie cell outputs
proc drop_tie_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set ties {}
    foreach iterm [$net getITerms] {
        if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return
        }
        lappend ties [$iterm getInst]
    }
    foreach tie $ties {
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
}

# Replace each flop by its scan twin, and open every inferred clock gate in
# shift by joining its test enable to the scan enable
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
        drop_tie_net $old_net
        incr gates
    }
    puts "scan: $swapped flops swapped, $gates clock gates joined to $scan_enable_port"
}

# Clock port that reaches a flop, through clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    error "scan: no clock port reaches [$inst getName]"
}

# Distance along the margins, from the north end of the west margin down,
# east along the south strip and up the east margin, with the distance
# across the margin beside it
proc margin_path {x y grid core} {
    lassign $grid grid_x0 grid_y0 grid_x1 grid_y1
    lassign $core core_x0 core_y0 core_x1 core_y1
    set west_length  [expr {$core_y1 - $grid_y0}]
    set south_length [expr {$core_x1 - $core_x0}]

    set arm south
    if {$y >= $grid_y0} {
        if {$x < $grid_x0} {
            set arm west
        } elseif {$x > $grid_x1} {
            set arm east
        } else {
            set nearest [lsort -real -index 1 [list \
                [list west  [expr {$x - $grid_x0}]] \
                [list east  [expr {$grid_x1 - $x}]] \
                [list south [expr {$y - $grid_y0}]]]]
            set arm [lindex $nearest 0 0]
        }
    }
    switch $arm {
        west  { return [list [expr {$core_y1 - $y}] $x] }
        south { return [list [expr {$west_length + $x - $core_x0}] $y] }
        east  { return [list [expr {$west_length + $south_length + $y - $grid_y0}] [expr {-$x}]] }
    }
}

# Flops in margin path order, serpentine across the margin in bands
proc path_order {flops band} {
    set banded [lmap flop $flops {
        lassign $flop inst along across
        list $inst [expr {int(floor($along / $band))}] $across
    }]
    set order {}
    set forward 1
    foreach index [lsort -integer -unique [lmap flop $banded { lindex $flop 1 }]] {
        set members [lsort -real -index 2 [lsearch -all -inline -index 1 $banded $index]]
        if {!$forward} {
            set members [lreverse $members]
        }
        lappend order {*}[lmap flop $members { lindex $flop 0 }]
        set forward [expr {!$forward}]
    }
    return $order
}

# Append the top's own flops to each chain behind its last tile. Core clock
# flops come first; a chain that goes on into axi_clk flops passes a lockup
# latch clocked by clk, open while clk is low.
proc stitch_top_chains {chain_count tiles_per_chain band_um grid core lockup_master} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]

    set by_clock {clk {} axi_clk {}}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        dict lappend by_clock [clock_root $inst] [list $inst {*}[margin_path $x $y $grid $core]]
    }
    set clk_flops [path_order [dict get $by_clock clk] $band_um]
    set axi_flops [path_order [dict get $by_clock axi_clk] $band_um]
    set flops [concat $clk_flops $axi_flops]
    set total [llength $flops]
    set lockup [$db findMaster $lockup_master]
    set clock_net [[$block findBTerm clk] getNet]

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set row   [expr {$chain / $tiles_per_chain}]
        set tile_chain [expr {$chain % $tiles_per_chain}]
        set last_tile [$block findInst [format "u_tile_r%d_c%d" $row [expr {$tiles_per_chain - 1}]]]
        set net [[$last_tile findITerm "scan_out\[$tile_chain\]"] getNet]

        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$scan_out getNet]
        if {$old_net ne "NULL"} {
            $scan_out disconnect
            drop_tie_net $old_net
        }

        set first [expr {$chain * $total / $chain_count}]
        set last  [expr {($chain + 1) * $total / $chain_count - 1}]
        set count 0
        set domain clk
        set previous $last_tile
        foreach inst [lrange $flops $first $last] {
            if {$domain eq "clk" && $inst in $axi_flops} {
                set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
                lassign [$previous getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect $clock_net
                set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
                [$latch findITerm Q] connect $net
                set domain axi_clk
            }
            set shift_in [$inst findITerm SI]
            $shift_in disconnect
            $shift_in connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
            set previous $inst
            incr count
        }
        $scan_out connect $net
        puts "scan: chain $chain takes $count top flops behind tile row $row, ending in $domain"
    }
}

# Follow each chain from its last tile to its scan output, through buffers,
# and write the top's share of it, one scan cell a line
proc write_top_chains {file_name chain_count tiles_per_chain} {
    set block  [ord::get_db_block]
    set handle [open $file_name w]
    puts $handle [format "# %-5s %-8s %-6s %s" chain position kind instance]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set row  [expr {$chain / $tiles_per_chain}]
        set last_tile [$block findInst [format "u_tile_r%d_c%d" $row [expr {$tiles_per_chain - 1}]]]
        set net  [[$last_tile findITerm "scan_out\[[expr {$chain % $tiles_per_chain}]\]"] getNet]
        set scan_out "scan_out\[$chain\]"
        set position 0
        while {1} {
            set reach [chain_reach $net 0]
            set cells [lsearch -all -inline -not -exact -index 0 $reach port]
            if {[llength $cells] == 0 && [lsearch -exact -index 1 $reach $scan_out] >= 0} {
                break
            }
            if {[llength $cells] != 1} {
                error "scan: chain $chain reaches [llength $cells] scan cells after $position top cells"
            }
            lassign [lindex $cells 0] kind inst output
            puts $handle [format "  %-5d %-8d %-6s %s" $chain $position $kind [$inst getName]]
            set net [[$inst findITerm $output] getNet]
            incr position
        }
        puts "scan: chain $chain passes $position top cells to $scan_out"
    }
    close $handle
}
