# ============================================================================
# spares.tcl : spare cell clusters for metal-only ECOs
# ============================================================================

# Centre of the placed cells whose names match a pattern, in um, with their
# count; a box {x0 y0 x1 y1} keeps only the cells whose centre lies in it
proc spare_centroid {patterns {area {}}} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set name [$inst getName]
        set served 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set served 1
                break
            }
        }
        if {!$served} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[llength $area] == 4} {
            lassign $area x0 y0 x1 y1
            if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
                continue
            }
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        error "spares: no placed cell matches [join $patterns {, }]"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# Box in um of a band {east ROW}: the core east of the blocks, beside block
# row ROW counted from the north; the south row reaches the core's edge
proc spare_band_box {band} {
    if {[llength $band] == 0} {
        return {}
    }
    lassign $band side row
    if {$side ne "east"} {
        error "spares: no band $side"
    }
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set lows  {}
    set edges_x {}
    set edges_y {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend lows [$box yMin]
        lappend edges_x [$box xMax]
        lappend edges_y [$box yMin] [$box yMax]
    }
    set rows [llength [lsort -unique -integer $lows]]
    if {$rows == 0 || $row >= $rows} {
        error "spares: no block row $row"
    }
    set core [$block getCoreArea]
    set grid_x1 [expr {[tcl::mathfunc::max {*}$edges_x] / double($dbu)}]
    set grid_y0 [expr {[tcl::mathfunc::min {*}$edges_y] / double($dbu)}]
    set grid_y1 [expr {[tcl::mathfunc::max {*}$edges_y] / double($dbu)}]
    set pitch [expr {($grid_y1 - $grid_y0) / $rows}]
    set y1 [expr {$row == 0 ? [$core yMax] / double($dbu) : $grid_y1 - $row * $pitch}]
    set y0 [expr {$row == $rows - 1 ? [$core yMin] / double($dbu) : $grid_y1 - ($row + 1) * $pitch}]
    return [list $grid_x1 $y0 [expr {[$core xMax] / double($dbu)}] $y1]
}

# Spans taken in each row, keyed by the row's lower edge in database units:
# fixed cells, blocks with their halo, hard blockages and keep-out boxes
proc spare_taken_spans {halo_um keep_out} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set halo  [expr {round($halo_um * $dbu)}]

    set boxes {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isBlock]} {
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        } elseif {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach area $keep_out {
        lappend boxes [lmap value $area { expr {round($value * $dbu)} }]
    }

    set rows [$block getRows]
    set base   [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
    set height [[[lindex $rows 0] getBBox] dy]
    set spans {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set first [expr {max(0, ($y0 - $base) / $height)}]
        set last  [expr {($y1 - $base + $height - 1) / $height - 1}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend spans [expr {$base + $index * $height}] [list $x0 $x1]
        }
    }
    return $spans
}

# Free stretches of a row: its extent less the taken spans
proc spare_free_stretches {extents taken} {
    set free {}
    foreach extent $extents {
        lassign $extent start end
        set pieces [list [list $start $end]]
        foreach span $taken {
            lassign $span x0 x1
            set cut {}
            foreach piece $pieces {
                lassign $piece a b
                if {$x1 <= $a || $x0 >= $b} {
                    lappend cut $piece
                    continue
                }
                if {$x0 > $a} {
                    lappend cut [list $a $x0]
                }
                if {$x1 < $b} {
                    lappend cut [list $x1 $b]
                }
            }
            set pieces $cut
        }
        lappend free {*}$pieces
    }
    return $free
}

# Overlap of two lists of stretches
proc spare_common_stretches {first second} {
    set common {}
    foreach one $first {
        foreach two $second {
            set a [expr {max([lindex $one 0], [lindex $two 0])}]
            set b [expr {min([lindex $one 1], [lindex $two 1])}]
            if {$a < $b} {
                lappend common [list $a $b]
            }
        }
    }
    return $common
}

# Free two-row box of the given width whose centre lies nearest to x y
# (um): its left edge, the lower edges of its rows and the two rows
proc spare_spot {x y width_um spans} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set width [expr {round($width_um * $dbu)}]
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
    }
    set lows [lsort -integer [dict keys $rows]]

    set pairs {}
    for {set index 0} {$index + 1 < [llength $lows]} {incr index} {
        set low  [lindex $lows $index]
        set high [lindex $lows [expr {$index + 1}]]
        lappend pairs [list [expr {abs($high - $target_y)}] $low $high]
    }

    set best {}
    set least inf
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair offset low high
        if {$offset > $least} {
            break
        }
        set lower_row [lindex [dict get $rows $low] 0 2]
        set height [[$lower_row getBBox] dy]
        if {$high != $low + $height} {
            continue
        }
        set site [[$lower_row getSite] getWidth]
        set free {}
        foreach key [list $low $high] {
            set extents [lmap entry [dict get $rows $key] { lrange $entry 0 1 }]
            set taken [expr {[dict exists $spans $key] ? [dict get $spans $key] : {}}]
            lappend free [spare_free_stretches $extents $taken]
        }
        set row_x [lindex [$lower_row getOrigin] 0]
        foreach stretch [spare_common_stretches {*}$free] {
            lassign $stretch a b
            set first [expr {$row_x + int(ceil(($a - $row_x) / double($site))) * $site}]
            set last  [expr {$row_x + int(floor(($b - $width - $row_x) / double($site))) * $site}]
            if {$last < $first} {
                continue
            }
            set left [expr {$row_x + round(($target_x - $width / 2 - $row_x) / double($site)) * $site}]
            set left [expr {min(max($left, $first), $last)}]
            set distance [expr {hypot($left + $width / 2.0 - $target_x, $high - $target_y)}]
            if {$distance < $least} {
                set least $distance
                set best [list $left $low $high $lower_row [lindex [dict get $rows $high] 0 2]]
            }
        }
    }
    if {$best eq {}} {
        error "spares: no free two-row box of $width_um um near $x $y"
    }
    return $best
}

# Place each planned cluster beside the logic that it serves, tie every
# input, leave every output open and write the plan report. Gates and tie
# cells are dont_touch. The flops are not, since a dont_touch flop stops the
# clock tree builder; they are fixed with their clock tied low instead, so
# that no tree reaches them and no repair sizes them.
proc insert_spares {cells clusters keep_out halo_um report_file} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]

    # Two rows: the flops above, the gates and ties below
    set upper {}
    set lower {}
    set width {0 0}
    foreach {label master_name tie row} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        lset width $row [expr {[lindex $width $row] + [$master getWidth]}]
        if {$row} {
            lappend upper [list $label $master $tie]
        } else {
            lappend lower [list $label $master $tie]
        }
    }
    set box_width [expr {max([lindex $width 0], [lindex $width 1]) / double($dbu)}]

    set spans [spare_taken_spans $halo_um $keep_out]
    file mkdir [file dirname $report_file]
    set handle [open $report_file w]
    puts $handle "# Generated by flow/lib/spares.tcl (insert_spares) after global placement"
    puts $handle "# cluster name target_x target_y served_cells centre_x centre_y width height"
    puts $handle "# cell instance master x y orient tied_pin:net ... open:pin ..."
    set total 0
    set area  0.0

    foreach {cluster patterns band} $clusters {
        lassign [spare_centroid $patterns [spare_band_box $band]] target_x target_y served
        lassign [spare_spot $target_x $target_y $box_width $spans] left low high lower_row upper_row
        set centre_x [expr {($left + $box_width * $dbu / 2.0) / $dbu}]
        set centre_y [expr {$high / double($dbu)}]
        puts $handle [format "cluster %-20s %9.3f %9.3f %6d %9.3f %9.3f %6.3f %6.3f" \
                          $cluster $target_x $target_y $served $centre_x $centre_y $box_width \
                          [expr {($high - $low) * 2.0 / $dbu}]]

        # A tie net is named apart from its tie cell, since Verilog readers
        # refuse a net and a cell of one name
        set tie_nets {}
        foreach tie {high low} {
            dict set tie_nets $tie [odb::dbNet_create $block "spare_${cluster}_$tie"]
        }

        foreach {row_cells y row} [list $lower $low $lower_row $upper $high $upper_row] {
            set x $left
            set orient [$row getOrient]
            foreach entry $row_cells {
                lassign $entry label master tie
                set name "spare_${cluster}_$label"
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                dict lappend spans $y [list $x [expr {$x + [$master getWidth]}]]
                set cell_x $x
                set x [expr {$x + [$master getWidth]}]

                set tied {}
                set open {}
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    set pin [$mterm getName]
                    if {[$mterm getIoType] eq "OUTPUT"} {
                        if {[string match TIE* [$master getName]]} {
                            [$inst findITerm $pin] connect [dict get $tie_nets $tie]
                            lappend tied "$pin:spare_${cluster}_$tie"
                        } else {
                            lappend open "open:$pin"
                        }
                        continue
                    }
                    [$inst findITerm $pin] connect [dict get $tie_nets $tie]
                    lappend tied "$pin:spare_${cluster}_$tie"
                }
                if {![string match SDF* [$master getName]]} {
                    $inst setDoNotTouch 1
                }
                puts $handle [format "cell %-40s %-22s %9.3f %9.3f %-3s %s" $name [$master getName] \
                                  [expr {$cell_x / double($dbu)}] \
                                  [expr {$y / double($dbu)}] [$inst getOrient] [join [concat $tied $open]]]
                incr total
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            }
        }

        # The tie nets are dont_touch too, so that repair never buffers them
        dict for {tie net} $tie_nets {
            $net setDoNotTouch 1
        }
        puts [format "spares: %-20s beside %5d cells centred at %8.2f %8.2f, placed at %8.2f %8.2f" \
                  $cluster $served $target_x $target_y $centre_x $centre_y]
    }
    close $handle
    global_connect
    puts [format "spares: %d cells in %d clusters, %.2f um2" $total [expr {[llength $clusters] / 3}] $area]
}
