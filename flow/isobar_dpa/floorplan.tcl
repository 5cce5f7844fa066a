# ============================================================================
# floorplan.tcl : top die, tile grid, margins, taps, broadcast flops, pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_kit $lef_files $liberty_files
read_netlist $netlist $design
read_sdc $sdc_func

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Least common multiple of lengths in um, on the database grid
proc common_step {args} {
    set dbu  [[ord::get_db_block] getDefUnits]
    set step 1
    foreach length $args {
        set value [expr {round($length * $dbu)}]
        set a $step
        set b $value
        while {$b != 0} {
            lassign [list $b [expr {$a % $b}]] a b
        }
        set step [expr {$step / $a * $value}]
    }
    return [expr {double($step) / $dbu}]
}

proc round_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Tile grid
# ----------------------------------------------------------------------------

# Tiles sit on the cell rows and keep their edge pins on the top's tracks:
# x on the site and the M5 pitch, y on the row pair and the M4 pitch.
set tile [$db findMaster $tile_master]
set tile_width  [um [$tile getWidth]]
set tile_height [um [$tile getHeight]]
set m4_pitch    [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set m5_pitch    [expr {[[$tech findLayer M5] getPitch] / double($dbu)}]
set x_step      [common_step $site_width $m5_pitch]
set y_step      [common_step [expr {2 * $row_height}] $m4_pitch]

# Channels are the planned width or the next step up, within the limit
set pitch_x [round_up [expr {$tile_width + $tile_channel}] $x_step]
set pitch_y [round_up [expr {$tile_height + $tile_channel}] $y_step]
set channel_x [expr {$pitch_x - $tile_width}]
set channel_y [expr {$pitch_y - $tile_height}]
if {$channel_x > $channel_limit || $channel_y > $channel_limit} {
    error "floorplan: channels of $channel_x x $channel_y um exceed $channel_limit um"
}
set grid_width  [expr {($grid_columns - 1) * $pitch_x + $tile_width}]
set grid_height [expr {($grid_rows - 1) * $pitch_y + $tile_height}]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# The A FIFOs and their issue registers fill the west margin, the drain and
# register file the east margin, and the B FIFOs, sequencer and reset the
# south strip. Each margin is sized for its cells' area as it will stand
# with scan flops and the repair allowance, at the margin utilization. The
# south strip spans the tile grid's width, and the west and east margins the
# core's height.
set area {west 0.0 south 0.0 east 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set side south
    foreach pattern $west_modules {
        if {[string match $pattern [$inst getName]]} {
            set side west
        }
    }
    foreach pattern $east_modules {
        if {[string match $pattern [$inst getName]]} {
            set side east
        }
    }
    dict set area $side [expr {[dict get $area $side] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set share [expr {$repair_allowance * 100.0 / $margin_utilization}]

set south_margin [expr {[dict get $area south] * $share / $grid_width}]
set core_height  [expr {$south_margin + $grid_height + $tile_halo}]
set west_margin  [expr {[dict get $area west] * $share / $core_height}]
set east_margin  [expr {max($east_margin_least, [dict get $area east] * $share / $core_height)}]

# Near square: where the margins make the die too wide the south strip
# grows, and the die's width then follows from its height, the west and
# east margins sharing what is left over
set least_width [expr {$west_margin + $grid_width + $east_margin + 2 * $core_margin}]
set least_south [expr {$least_width / $aspect_ratio - $grid_height - $tile_halo - 2 * $core_margin}]
set grid_y0 [round_up [expr {$core_margin + max($south_margin, $least_south)}] $y_step]
set grid_y1 [expr {$grid_y0 + $grid_height}]
set core_y1 [expr {$core_margin + [round_up [expr {$grid_y1 + $tile_halo - $core_margin}] $row_height]}]
set die_y1  [expr {$core_y1 + $core_margin}]

set core_x1 [expr {$core_margin + [round_up [expr {$aspect_ratio * $die_y1 - 2 * $core_margin}] $site_width]}]
set die_x1  [expr {$core_x1 + $core_margin}]
set widen   [expr {max(0.0, ($die_x1 - $least_width) / 2)}]
set grid_x0 [round_up [expr {$core_margin + $west_margin + $widen}] $x_step]
set grid_x1 [expr {$grid_x0 + $grid_width}]

puts [format "floorplan: cells west %.0f, south %.0f, east %.0f um2" \
          [dict get $area west] [dict get $area south] [dict get $area east]]
puts [format "floorplan: margins west %.2f, south %.2f, east %.2f um; channels %.3f x %.3f um" \
          [expr {$grid_x0 - $core_margin}] [expr {$grid_y0 - $core_margin}] \
          [expr {$core_x1 - $grid_x1}] $channel_x $channel_y]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), tile grid from %.3f %.3f" \
          $die_x1 $die_y1 [expr {$die_x1 / $die_y1}] $grid_x0 $grid_y0]

initialize_floorplan \
    -site      $site \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_margin $core_margin $core_x1 $core_y1]

foreach {layer x_offset x_pitch y_offset y_pitch} $track_table {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Tile (r, c) is named u_tile_r<r>_c<c>, with row 0 at the north and
# column 0 at the west
set tiles     {}
set tile_list {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile} {
        continue
    }
    if {![regexp {u_tile_r(\d+)_c(\d+)$} [$inst getName] -> row column]} {
        error "floorplan: tile [$inst getName] has no row and column in its name"
    }
    set x [expr {$grid_x0 + $column * $pitch_x}]
    set y [expr {$grid_y0 + ($grid_rows - 1 - $row) * $pitch_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    dict set tiles $row $column $inst
    lappend tile_list $inst
}
if {[llength $tile_list] != $grid_rows * $grid_columns} {
    error "floorplan: [llength $tile_list] tiles found, [expr {$grid_rows * $grid_columns}] expected"
}

# Every tile pin on M4 or M5 must stand on one of the top's tracks
set off_track 0
foreach inst $tile_list {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                set grid [$block findTrackGrid $layer]
                lassign [$inst getLocation] inst_x inst_y
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set centre [expr {$inst_y + ([$box yMin] + [$box yMax]) / 2}]
                    set coordinates [$grid getGridY]
                } else {
                    set centre [expr {$inst_x + ([$box xMin] + [$box xMax]) / 2}]
                    set coordinates [$grid getGridX]
                }
                if {$centre ni $coordinates} {
                    incr off_track
                }
            }
        }
    }
}
if {$off_track > 0} {
    error "floorplan: $off_track tile pin shapes are off the top's tracks"
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $tile_halo \
    -halo_width_y   $tile_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

swap_scan_flops $scan_twins scan_en

# ----------------------------------------------------------------------------
# Broadcast flops
# ----------------------------------------------------------------------------

# Each tile's clock pin is at its south-west corner, beside its stall, reset
# and control pins, so the 16 pin clusters form a grid of one tile pitch.
# stall_q, the core reset register and the control word of the issue
# register, which all reach every tile, stand in the channel nearest the
# centre of that grid, where the stall tree and the clock tree are rooted.
set clock_x 0.0
set clock_y 0.0
foreach inst $tile_list {
    set box [[$inst findITerm clk] getBBox]
    set clock_x [expr {$clock_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $tile_list]}]
    set clock_y [expr {$clock_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $tile_list]}]
}

set candidates {}
for {set k 0} {$k < $grid_rows - 1} {incr k} {
    set y [expr {$grid_y0 + $k * $pitch_y + $tile_height + $channel_y / 2}]
    lappend candidates [list $clock_x $y [expr {abs($y - $clock_y)}]]
}
for {set k 0} {$k < $grid_columns - 1} {incr k} {
    set x [expr {$grid_x0 + $k * $pitch_x + $tile_width + $channel_x / 2}]
    lappend candidates [list $x $clock_y [expr {abs($x - $clock_x)}]]
}
lassign [lindex [lsort -real -index 2 $candidates] 0] centre_x centre_y

set centre_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] <= $centre_y && $centre_y < [um [$box yMax]]
        && [um [$box xMin]] <= $centre_x && $centre_x < [um [$box xMax]]} {
        set centre_row $row
    }
}
set row_box  [$centre_row getBBox]
set site_dbu [expr {round($site_width * $dbu)}]
set x [expr {[$row_box xMin] + round(($centre_x * $dbu - [$row_box xMin]) / $site_dbu) * $site_dbu}]

set control_pins [lsearch -all -inline [lmap mterm [$tile getMTerms] { $mterm getName }] {ctl*}]
foreach tile_pin [concat stall rst [lsort -dictionary $control_pins]] {
    # Back from the tile pin through inverters and buffers to the flop
    set flop [[[[lindex $tile_list 0] findITerm $tile_pin] getNet] getFirstOutput]
    set flop [$flop getInst]
    while {![string match SDFH* [[$flop getMaster] getName]]} {
        foreach iterm [$flop getITerms] {
            if {[$iterm isInputSignal]} {
                set flop [[[$iterm getNet] getFirstOutput] getInst]
                break
            }
        }
    }

    # Next free sites of the row, clear of taps and of the flop before
    set width [[$flop getMaster] getWidth]
    set in_row {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isPlaced] && $inst ne $flop && [$box yMin] == [$row_box yMin]} {
            lappend in_row [list [$box xMin] [$box xMax]]
        }
    }
    foreach span [lsort -integer -index 0 $in_row] {
        lassign $span low high
        if {$low < $x + $width && $high > $x} {
            set x $high
        }
    }
    $flop setOrient [$centre_row getOrient]
    $flop setLocation $x [$row_box yMin]
    $flop setPlacementStatus FIRM
    puts [format "floorplan: %s at %.2f %.2f, for the tiles' %s pins" [$flop getName] [um $x] [um [$row_box yMin]] $tile_pin]
    set x [expr {$x + $width}]
}
puts [format "floorplan: clock pin grid centre %.2f %.2f" $clock_x $clock_y]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Global placement keeps the channels clear for the repeaters of the
# broadcast and result nets and for the clock and stall trees
for {set k 0} {$k < $grid_columns - 1} {incr k} {
    set x [expr {$grid_x0 + $k * $pitch_x + $tile_width}]
    create_blockage -soft -region [list $x $grid_y0 [expr {$x + $channel_x}] $grid_y1]
}
for {set k 0} {$k < $grid_rows - 1} {incr k} {
    set y [expr {$grid_y0 + $k * $pitch_y + $tile_height}]
    create_blockage -soft -region [list $grid_x0 $y $grid_x1 [expr {$y + $channel_y}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Stretch of a tile's pins of one bus along an axis, in um on the die
proc pin_stretch {inst bus axis} {
    set low  inf
    set high -inf
    foreach iterm [$inst getITerms] {
        if {![string match "$bus\\\[*" [[$iterm getMTerm] getName]]} {
            continue
        }
        set box [$iterm getBBox]
        if {$axis eq "x"} {
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        } else {
            set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
        set low  [expr {min($low, [um $centre])}]
        set high [expr {max($high, [um $centre])}]
    }
    return [list $low $high]
}

# The M5 straps of the cell grid, so that no south pin lies under one
set straps {}
set pair [expr {2 * $cell_strap_width + $cell_strap_spacing}]
for {set x [expr {$core_margin + $cell_strap_offset}]} {$x < $core_x1} {set x [expr {$x + $cell_strap_pitch}]} {
    lappend straps [list [expr {$x - $pin_clearance}] [expr {$x + $pair + $pin_clearance}]]
}

set a_data      [bus_ports a_data]
set b_data      [bus_ports b_data]
set beat        [expr {[llength $a_data] / $grid_rows}]
set tile_chains [llength [lsearch -all [lmap mterm [$tile getMTerms] { $mterm getName }] {scan_in*}]]
set channel_pins {}

# A row r enters at the height of row r's tiles, in bit order as on the
# tile's west edge; its chains enter in the channel below the row
for {set row 0} {$row < $grid_rows} {incr row} {
    lassign [pin_stretch [dict get $tiles $row 0] a_data y] low high
    set ports [concat "a_valid\[$row\]" [lrange $a_data [expr {$row * $beat}] [expr {($row + 1) * $beat - 1}]] "a_ready\[$row\]"]
    place_edge_pins $ports west $west_pin_layer $low $high

    set tile_y [um [lindex [[dict get $tiles $row 0] getLocation] 1]]
    set chains {}
    for {set s 0} {$s < $tile_chains} {incr s} {
        lappend chains "scan_in\[[expr {$tile_chains * $row + $s}]\]"
    }
    place_edge_pins $chains west $west_pin_layer [expr {$tile_y - $channel_y + $tile_halo}] [expr {$tile_y - $tile_halo}]
    lappend channel_pins [list [expr {$tile_y - $channel_y}] $tile_y]
}

# B column c enters under column c's tiles, in bit order as on the tile's
# south edge; clock, reset and scan enable at the centre
set south_row [expr {$grid_rows - 1}]
for {set column 0} {$column < $grid_columns} {incr column} {
    lassign [pin_stretch [dict get $tiles $south_row $column] b_data x] low high
    set ports [concat "b_valid\[$column\]" [lrange $b_data [expr {$column * $beat}] [expr {($column + 1) * $beat - 1}]] "b_ready\[$column\]"]
    place_edge_pins $ports south $south_pin_layer $low $high $straps
}
set centre_column [expr {$grid_columns / 2}]
set west_end [lindex [pin_stretch [dict get $tiles $south_row [expr {$centre_column - 1}]] b_data x] 1]
set east_end [lindex [pin_stretch [dict get $tiles $south_row $centre_column] b_data x] 0]
set centre   [expr {($west_end + $east_end) / 2}]
place_edge_pins {scan_en clk rst_n} south $south_pin_layer [expr {$centre - 1.5}] [expr {$centre + 1.5}] $straps

# East edge: each row's chains leave in the channel below the row, results
# beside the northern three rows and the register file beside the southern
for {set row 0} {$row < $grid_rows} {incr row} {
    lassign [lindex $channel_pins $row] low high
    set chains {}
    for {set s 0} {$s < $tile_chains} {incr s} {
        lappend chains "scan_out\[[expr {$tile_chains * $row + $s}]\]"
    }
    place_edge_pins $chains east $east_pin_layer [expr {$low + $tile_halo}] [expr {$high - $tile_halo}]
}
set result_ports [concat res_valid res_ready res_last [bus_ports res_data]]
set split [lindex [lindex $channel_pins 2] 0]
place_edge_pins $result_ports east $east_pin_layer $split $grid_y1 $channel_pins

set axi_ports {axi_clk axi_rst_n}
foreach port [[ord::get_db_block] getBTerms] {
    if {[string match s_axi_* [$port getName]]} {
        lappend axi_ports [$port getName]
    }
}
set axi_ports [concat [lrange $axi_ports 0 1] [lsort -dictionary [lrange $axi_ports 2 end]]]
place_edge_pins $axi_ports east $east_pin_layer $core_margin $split $channel_pins

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

save_stage $build_dir 1_floorplan
report_design_area
