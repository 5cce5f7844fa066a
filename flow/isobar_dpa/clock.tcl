# ============================================================================
# clock.tcl : top clock trees, broadcast trees and their balance
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The trees are built and balanced at the slow corner alone, whose arrivals
# the balance reads; repair times both corners in the next step
read_kit $lef_files [dict get $corner_liberty slow]
restore_stage $build_dir 3_place [list $sdc_func]
apply_wire_rc $layer_rc $signal_wire_rc $clock_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tile_view [lindex [dict get $corner_liberty slow] end]

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tiles $inst
    }
}

# ----------------------------------------------------------------------------
# Broadcast registers
# ----------------------------------------------------------------------------

# The registers of the stall, reset and control word stand at the centre,
# far from the rest. They get their own clock branch from the trunk; a
# clock gate that they share with registers elsewhere is copied beside them.
set broadcast_registers {}
foreach tile_pin $broadcast_pins {
    lassign [driving_register [[lindex $tiles 0] findITerm $tile_pin]] output inversions
    lappend broadcast_registers [$output getInst]
}
set centre_x 0.0
set centre_y 0.0
foreach register $broadcast_registers {
    lassign [pin_centre [$register findITerm CLK]] x y
    set centre_x [expr {$centre_x + $x / [llength $broadcast_registers]}]
    set centre_y [expr {$centre_y + $y / [llength $broadcast_registers]}]
}

set broadcast_clock_pins {}
set gated {}
foreach register $broadcast_registers {
    set clock_pin [$register findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        dict lappend gated [$driver getInst] $clock_pin
    } else {
        lappend broadcast_clock_pins $clock_pin
    }
}
set gate_index 0
set gate_copies {}
dict for {gate pins} $gated {
    set copy [copy_cell $gate $broadcast_clock_gate broadcast_clock_gate_$gate_index $centre_x $centre_y GCLK $pins CLOCK]
    lappend gate_copies $copy
    lappend broadcast_clock_pins [$copy findITerm CLK]
    puts "clock: [$gate getName] copied beside the broadcast registers for [llength $pins] of them"
    incr gate_index
}
foreach pin $broadcast_clock_pins {
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The tree builder sees only the top's own registers and clock gates: the
# tiles' clock pins leave the clock net until their own tree is built
foreach tile $tiles {
    [$tile findITerm clk] disconnect
}

estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list      $clock_buffers \
    -root_buf      $clock_root_buffer \
    -max_skew      $clock_max_skew \
    -max_sink_slew $clock_max_sink_slew \
    -apply_ndr     $clock_ndr
report_cts -out_file $build_dir/reports/4_1_tree.cts.rpt

# The register tree of clk now hangs from the clock pin by its root
# buffer, which the trunk drives from now on
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set register_roots {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend register_roots $iterm
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Tile clock tree
# ----------------------------------------------------------------------------

# Pairs of tiles along each row's channel, then pairs of rows up the column
# channel: every driver sits on the bisector of its pair, so that the two
# wires from it are equally long, at the nearest place a row gives it
set loads [lmap tile $tiles { list {*}[pin_centre [$tile findITerm clk]] [$tile findITerm clk] }]
lassign [build_pin_tree clk_tile $loads $tile_tree_levels $tile_tree_buffer CLOCK] root tile_cells tile_nets
lassign $root root_x root_y root_input
puts [format "clock: tile tree root at %.2f %.2f" $root_x $root_y]

# Trunk: a buffer beside the clock pin drives the root up the column channel
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_half   [expr {[$trunk_master getWidth] / 2.0 / $dbu + 0.3}]
lassign [pin_centre $clock_port] port_x port_y
set trunk_cell [place_tree_cell clk_trunk $trunk_buffer {*}[row_point $port_x [expr {$port_y + 2.0}] x $trunk_half]]
[$trunk_cell findITerm A] connect $clock_net
set trunk_net [drive_pins clk_trunk_out CLOCK [$trunk_cell findITerm Y] [list $root_input]]

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Arrivals are read on global routes: the tree builder's own estimate of its
# long branches came out 50 ps early against them
proc routed_arrivals {} {
    detailed_placement
    global_route
    estimate_parasitics -global_routing
}

# A chain of buffers from a driving net to the roots of register trees,
# rebuilt until the registers' mean arrival, which one command gives, meets
# the target that another gives; each round counts the cells from the
# chain's delay per cell
proc balance_chain {prefix driver_net from to roots measure_command target_command} {
    global delay_buffer chain_end_buffer
    set count    0
    set per_cell 30.0
    set cells    {}
    set nets     {}
    for {set round 0} {$round < 5} {incr round} {
        if {$count > 0} {
            lassign [build_chain $prefix $from $to $count $delay_buffer CLOCK $chain_end_buffer] input output cells nets
            $input connect $driver_net
            lappend nets [drive_pins ${prefix}_out CLOCK $output $roots]
        } else {
            foreach root $roots {
                $root connect $driver_net
            }
        }
        routed_arrivals

        set mean   [{*}$measure_command]
        set target [{*}$target_command]
        if {$count > 0} {
            set first [get_pins [[lindex $cells 0] getName]/A]
            set last  [get_pins [[lindex $cells end] getName]/Y]
            set per_cell [expr {([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / $count}]
        }
        set more [expr {round(($target - $mean) / $per_cell)}]
        puts [format "clock: %s of %d cells, %.1f ps a cell: registers at %.1f ps against %.1f" \
                  $prefix $count $per_cell $mean $target]
        if {$more == 0 || ($count == 0 && $more < 0)} {
            break
        }
        foreach root $roots {
            $root disconnect
        }
        foreach cell $cells {
            remove_tree_cell $cell
        }
        foreach net $nets {
            odb::dbNet_destroy $net
        }
        set cells {}
        set nets  {}
        set count [expr {max(0, $count + $more)}]
    }
    if {$more < 0 && $count == 0} {
        puts [format "clock: %s registers stay %.1f ps behind the target" $prefix [expr {$mean - $target}]]
    }
    return [list $cells $nets]
}

# The tiles' registers sit behind their pins by the tile's own tree, and
# the top's registers hang from the trunk beside the clock pin by a chain
# that makes up the difference
set ::clock_tree_built 1
lassign [balance_chain clk_registers $trunk_net [pin_centre [$trunk_cell findITerm Y]] \
             [pin_centre [lindex $register_roots 0]] $register_roots [list mean_clock_arrival clk] \
             [list block_clock_arrival $tiles clk $tile_view]] register_cells register_nets

# Registers behind a clock gate have the gate and the levels of its own
# subtree on top of the levels above it, and the tree builder's balance of
# them came out about 55 ps late on the routed top (the drain's output
# registers, which sign-off holds within 5% of the period of the mean of the
# port registers). A gate whose registers come later than the mean by more
# than the limit takes its clock from one level higher up, while one is there.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[clock_sinks $output]
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc hoist_late_gates {clock limit rounds} {
    set block [ord::get_db_block]
    for {set round 0} {$round < $rounds} {incr round} {
        set mean  [mean_clock_arrival $clock]
        set moved 0
        # The gates are listed first, since buffers go while the list is read
        set gates {}
        foreach inst [$block getInsts] {
            if {[string match ICG* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                lappend gates $inst
            }
        }
        foreach inst $gates {
            set clock_pin [$inst findITerm CLK]
            set gated     [[$inst findITerm GCLK] getNet]
            if {[$clock_pin getNet] eq "NULL" || $gated eq "NULL"} {
                continue
            }
            set clock_pins [get_pins [$inst getName]/CLK]
            if {[lsearch -exact [lmap c [get_property $clock_pins clocks] {get_name $c}] $clock] < 0} {
                continue
            }
            set sinks [clock_sinks $gated]
            if {[llength $sinks] == 0} {
                continue
            }
            set late [expr {[mean_pin_arrival $sinks] - $mean}]
            set above [[$clock_pin getNet] getFirstOutput]
            if {$late <= $limit || $above eq "NULL"} {
                continue
            }
            set buffer [$above getInst]
            if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} {
                puts [format "clock: %s registers %.1f ps late, with no buffer above it to pass" [$inst getName] $late]
                continue
            }
            set higher [[$buffer findITerm A] getNet]
            set lower  [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect $higher
            set removed [remove_dangling_drivers $lower]
            puts [format "clock: %s, %d registers %.1f ps late, now clocked from %s (%d buffers left without loads removed)" \
                      [$inst getName] [llength $sinks] $late [$higher getName] $removed]
            incr moved
        }
        if {$moved == 0} {
            break
        }
        routed_arrivals
    }
}
hoist_late_gates clk $gate_late_limit $gate_hoist_rounds

# A flop on the ungated tree that comes later than the mean by more than its
# own limit takes its clock from one level higher in the same way, up to
# twice. The tree builder hangs the south strip's branch on a leaf buffer in
# the south-east corner; once the gates there are hoisted, it clocks only 11
# flops (the register file's result_held and held_clear_seen, the run
# control, the sequencer and the B FIFOs' write pointers), 45 to 75 ps after
# the mean at SS (R50), and sign-off holds the port registers within 47.6 ps.
proc behind_clock_gate {buffer} {
    set net [[$buffer findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc hoist_late_registers {clock limit rounds reach} {
    for {set round 0} {$round < $rounds} {incr round} {
        set mean  [mean_clock_arrival $clock]
        set moved 0
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set late [expr {[mean_pin_arrival [list [get_full_name $pin]]] - $mean}]
            if {$late <= $limit} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [[$iterm getInst] isBlock]} {
                continue
            }
            set above [[$iterm getNet] getFirstOutput]
            if {$above eq "NULL"} {
                continue
            }
            set buffer [$above getInst]
            if {![string match clkbuf_* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]] ||
                [behind_clock_gate $buffer]} {
                continue
            }
            set higher [[$buffer findITerm A] getNet]
            set lower  [$iterm getNet]
            # A flop that would lie farther than the reach from its new
            # driver, and is its buffer's only load, keeps the buffer, which
            # takes its input one level higher instead: moved up itself,
            # result_held took a shared BUFx8's net 111 um off and read
            # 74.8 ps of clock slew at TT against 60 (R55)
            set above_buffer [$higher getFirstOutput]
            lassign [pin_centre $iterm] x y
            set distance 0.0
            if {$above_buffer ne "NULL"} {
                lassign [pin_centre $above_buffer] driver_x driver_y
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            }
            if {$distance > $reach && [llength [$lower getITerms]] == 2 &&
                [string match clkbuf_* [[$above_buffer getInst] getName]] &&
                [string match BUF* [[[$above_buffer getInst] getMaster] getName]]} {
                set input  [$buffer findITerm A]
                set higher [[[$above_buffer getInst] findITerm A] getNet]
                set lower  [$input getNet]
                $input disconnect
                $input connect $higher
                set removed [remove_dangling_drivers $lower]
                puts [format "clock: %s %.1f ps late and %.1f um from the next driver up, its buffer %s now from %s (%d buffers left without loads removed)" \
                          [get_full_name $pin] $late $distance [$buffer getName] [$higher getName] $removed]
                incr moved
                continue
            }
            $iterm disconnect
            $iterm connect $higher
            set removed [remove_dangling_drivers $lower]
            puts [format "clock: %s %.1f ps late, now clocked from %s (%d buffers left without loads removed)" \
                      [get_full_name $pin] $late [$higher getName] $removed]
            incr moved
        }
        if {$moved == 0} {
            break
        }
        routed_arrivals
    }
}
hoist_late_registers clk $register_late_limit $register_hoist_rounds $register_reach

# A move takes a whole buffer of the tree, and a gate moved in the last
# round can come out far early. Such a gate gets delay buffers ahead of its
# clock pin, as many as its lead takes.
proc delay_early_gates {clock limit delay_master per_cell} {
    set block [ord::get_db_block]
    set mean  [mean_clock_arrival $clock]
    set added 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        set clock_pins [get_pins [$inst getName]/CLK]
        if {[lsearch -exact [lmap c [get_property $clock_pins clocks] {get_name $c}] $clock] < 0} {
            continue
        }
        set sinks [clock_sinks $gated]
        if {[llength $sinks] == 0} {
            continue
        }
        set early [expr {$mean - [mean_pin_arrival $sinks]}]
        set count [expr {round($early / $per_cell)}]
        if {$early <= $limit || $count < 1} {
            continue
        }
        for {set k 0} {$k < $count} {incr k} {
            set name [string map {[ _ ] _ \\ {}} [$inst getName]]_clock_delay_$k
            insert_buffer -load_pins [list [$inst getName]/CLK] -buffer_cell $delay_master \
                -buffer_name $name -net_name $name
            [[$inst findITerm CLK] getNet] setSigType CLOCK
        }
        puts [format "clock: %s, %d registers %.1f ps early, %d delay buffers ahead of its clock pin" \
                  [$inst getName] [llength $sinks] $early $count]
        incr added $count
    }
    if {$added > 0} {
        routed_arrivals
    }
}
delay_early_gates clk $gate_late_limit $delay_buffer $gate_delay_per_buffer

# The broadcast registers' chain starts where the trunk reaches the tile
# tree's root, near them
set broadcast_clock_names [lmap register $broadcast_registers { format %s/CLK [$register getName] }]
lassign [balance_chain clk_broadcast $trunk_net [list $root_x $root_y] \
             [list $centre_x $centre_y] $broadcast_clock_pins [list mean_pin_arrival $broadcast_clock_names] \
             [list mean_clock_arrival clk]] broadcast_clock_cells broadcast_clock_nets

# axi_clk is timed with clk, so its registers meet the same mean
set axi_port [$block findBTerm axi_clk]
set axi_net  [$axi_port getNet]
set axi_roots {}
foreach iterm [$axi_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend axi_roots $iterm
        $iterm disconnect
    }
}
lassign [balance_chain axi_clk_delay $axi_net [pin_centre $axi_port] [pin_centre [lindex $axi_roots 0]] \
             $axi_roots [list mean_clock_arrival axi_clk] [list mean_clock_arrival clk]] axi_cells axi_nets

# ----------------------------------------------------------------------------
# Broadcast trees
# ----------------------------------------------------------------------------

# The same pairing over the tiles' stall, reset and control pins puts each
# driver beside a clock driver. The buffering that placement gave these
# nets goes.
set broadcast_cells {}
set broadcast_nets  {}
foreach tile_pin $broadcast_pins {
    set pins [lmap tile $tiles { $tile findITerm $tile_pin }]
    lassign [driving_register [lindex $pins 0]] register_output inversions
    set old_nets [lsort -unique [lmap pin $pins { [$pin getNet] getName }]]

    set prefix [string map {[ _ ] {}} $tile_pin]_tile
    set loads  [lmap pin $pins { list {*}[pin_centre $pin] $pin }]
    lassign [build_pin_tree $prefix $loads $tile_tree_levels $broadcast_buffer SIGNAL] root cells nets
    lassign $root x y input

    # The register's own output sees one load beside it
    set master [expr {$inversions % 2 ? $broadcast_inverter : $broadcast_buffer}]
    set driver [place_tree_cell ${prefix}_source $master {*}[pin_centre $register_output]]
    lappend cells $driver
    lappend nets [drive_pins ${prefix}_source_out SIGNAL [$driver findITerm Y] [list $input]]
    [$driver findITerm A] connect [$register_output getNet]
    lappend broadcast_cells {*}$cells
    lappend broadcast_nets {*}$nets

    set removed 0
    foreach name $old_nets {
        incr removed [remove_dangling_drivers [$block findNet $name]]
    }
    puts [format "clock: %s tree from %s, %d old buffers removed" \
              $tile_pin [[$register_output getInst] getName] $removed]
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Repair keeps to the trees as built
set kept_cells [concat $tile_cells [list $trunk_cell] $register_cells $broadcast_clock_cells $gate_copies $axi_cells $broadcast_cells]
set kept_nets  [concat $tile_nets [list $trunk_net] $register_nets $broadcast_clock_nets $axi_nets $broadcast_nets]
foreach object [concat $kept_cells $kept_nets] {
    $object setDoNotTouch 1
}

# The register trees' buffers too: left to repair, they were sized and
# moved so that the registers came 40 ps later and the drain's 80 ps. They
# are legalized around the broadcast trees' cells first, which may stand on
# them, since two fixed cells can't part.
detailed_placement
set tree_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        $inst setDoNotTouch 1
        $inst setPlacementStatus FIRM
        $output setDoNotTouch 1
        incr tree_buffers
    }
}
puts "clock: $tree_buffers buffers of the register trees kept"

# ----------------------------------------------------------------------------
# Operand and result chains
# ----------------------------------------------------------------------------

# A rows run east over the tiles and B columns north, with a repeater before
# each tile; results run east to the drain with a repeater in each channel
# they cross (specification, section 9.4). The buffering that placement gave
# these nets goes.
set tile_at {}
foreach tile $tiles {
    regexp {_r(\d+)_c(\d+)$} [$tile getName] -> row column
    dict set tile_at $row $column $tile
}
proc tile_edge {tile side} {
    set box [$tile getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    return [expr {[$box $side] / double($dbu)}]
}
set column_channel [expr {[tile_edge [dict get $tile_at 0 1] xMin] - [tile_edge [dict get $tile_at 0 0] xMax]}]
set row_channel    [expr {[tile_edge [dict get $tile_at 0 0] yMin] - [tile_edge [dict get $tile_at 1 0] yMax]}]
set tile_pins {}
foreach mterm [[[dict get $tile_at 0 0] getMaster] getMTerms] {
    dict lappend tile_pins [lindex [split [$mterm getName] {[}] 0] [$mterm getName]
}

# The register trees' buffers are fixed by now, and the chains' cells take
# the sites that remain
unset -nocomplain ::tree_spans
set data_cells {}
set data_nets  {}
set skipped    0
for {set line 0} {$line < $grid_rows} {incr line} {
    set row_tiles    [lmap column {0 1 2 3} { list [dict get $tile_at $line $column] [tile_edge [dict get $tile_at $line $column] xMin] }]
    set column_tiles [lmap row {3 2 1 0} { list [dict get $tile_at $row $line] [tile_edge [dict get $tile_at $row $line] yMin] }]
    foreach {bus axis order channel} [list a_data x $row_tiles $column_channel b_data y $column_tiles $row_channel] {
        foreach pin_name [dict get $tile_pins $bus] {
            set prefix [format "%s_tree_%d_%s" [string index $bus 0] $line [string map {[ _ ] {}} [lindex [split $pin_name {[}] 1]]]
            set chain [build_operand_chain $prefix $order $pin_name $axis $channel $data_buffer $data_inverter]
            if {$chain eq {}} {
                incr skipped
                continue
            }
            lappend data_cells {*}[lindex $chain 0]
            lappend data_nets  {*}[lindex $chain 1]
        }
    }
    for {set column 0} {$column < $grid_columns - 1} {incr column} {
        set tile [dict get $tile_at $line $column]
        set channel_xs [lmap k [lrange {0 1 2} $column end] {
            expr {[tile_edge [dict get $tile_at $line $k] xMax] + $column_channel / 2.0}
        }]
        foreach pin_name [dict get $tile_pins c_data] {
            set prefix [format "c_tree_%d_%d_%s" $line $column [string map {[ _ ] {}} [lindex [split $pin_name {[}] 1]]]
            set chain [build_result_chain $prefix [$tile findITerm $pin_name] $channel_xs $data_buffer $data_inverter]
            if {$chain eq {}} {
                incr skipped
                continue
            }

            # The last stage's net to the drain's loads is left to repair,
            # which buffers it where the loads stand far off in the margin
            lappend data_cells {*}[lindex $chain 0]
            lappend data_nets  {*}[lrange [lindex $chain 1] 0 end-1]
        }
    }
}
puts "clock: [llength $data_cells] operand and result repeaters planned, $skipped pins left to repair"
foreach object [concat $data_cells $data_nets] {
    $object setDoNotTouch 1
}


routed_arrivals
check_placement -verbose
global_connect

save_stage $build_dir 4_1_tree
report_stage $build_dir 4_1_tree

set handle [open $build_dir/reports/4_1_tree.balance.rpt w]
puts $handle [format "%-14s %10s %10s %10s" tile early late slew]
foreach tile $tiles {
    set pin [get_pins [$tile getName]/clk]
    puts $handle [format "%-14s %10.1f %10.1f %10.1f" [$tile getName] \
                      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
puts $handle [format "registers inside the tiles %.1f ps, clk %.1f ps, axi_clk %.1f ps" \
                  [block_clock_arrival $tiles clk $tile_view] [mean_clock_arrival clk] [mean_clock_arrival axi_clk]]
close $handle
report_checks -to [get_pins */stall] -endpoint_path_count 1 -group_path_count 16 \
    -fields {slew cap fanout} -digits 1 > $build_dir/reports/4_1_tree.stall.rpt
