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

# Box in um of a band beside the block grid: {east ROW} and {west ROW} beside
# block row ROW counted from the north, {south COLUMN} below block column
# COLUMN counted from the west. The first and last row and the first column
# reach the core's edges.
proc spare_band_box {band} {
    if {[llength $band] == 0} {
        return {}
    }
    lassign $band side index
    if {$side ni {east west south}} {
        error "spares: no band $side"
    }
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set lows  {}
    set lefts {}
    set edges_x {}
    set edges_y {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend lows [$box yMin]
        lappend lefts [$box xMin]
        lappend edges_x [$box xMin] [$box xMax]
        lappend edges_y [$box yMin] [$box yMax]
    }
    set rows    [llength [lsort -unique -integer $lows]]
    set columns [llength [lsort -unique -integer $lefts]]
    set count [expr {$side eq "south" ? $columns : $rows}]
    if {$count == 0 || $index >= $count} {
        error "spares: no block row or column $index for band $side"
    }
    set core [$block getCoreArea]
    set core_x0 [expr {[$core xMin] / double($dbu)}]
    set core_y0 [expr {[$core yMin] / double($dbu)}]
    set core_x1 [expr {[$core xMax] / double($dbu)}]
    set core_y1 [expr {[$core yMax] / double($dbu)}]
    set grid_x0 [expr {[tcl::mathfunc::min {*}$edges_x] / double($dbu)}]
    set grid_x1 [expr {[tcl::mathfunc::max {*}$edges_x] / double($dbu)}]
    set grid_y0 [expr {[tcl::mathfunc::min {*}$edges_y] / double($dbu)}]
    set grid_y1 [expr {[tcl::mathfunc::max {*}$edges_y] / double($dbu)}]

    if {$side eq "south"} {
        set pitch [expr {($grid_x1 - $grid_x0) / $columns}]
        set x0 [expr {$index == 0 ? $core_x0 : $grid_x0 + $index * $pitch}]
        set x1 [expr {$grid_x0 + ($index + 1) * $pitch}]
        return [list $x0 $core_y0 $x1 $grid_y0]
    }
    set pitch [expr {($grid_y1 - $grid_y0) / $rows}]
    set y1 [expr {$index == 0 ? $core_y1 : $grid_y1 - $index * $pitch}]
    set y0 [expr {$index == $rows - 1 ? $core_y0 : $grid_y1 - ($index + 1) * $pitch}]
    if {$side eq "east"} {
        return [list $grid_x1 $y0 $core_x1 $y1]
    }
    return [list $core_x0 $y0 $grid_x0 $y1]
}

# Whether a point in um lies on a block with its halo or in a keep-out box
proc spare_point_taken {x y halo_um keep_out} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set boxes $keep_out
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / double($dbu) - $halo_um}] [expr {[$box yMin] / double($dbu) - $halo_um}] \
                                [expr {[$box xMax] / double($dbu) + $halo_um}] [expr {[$box yMax] / double($dbu) + $halo_um}]]
        }
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Spans taken in each row, keyed by the row's lower edge in database units:
# placed cells, blocks with their halo, hard blockages and keep-out boxes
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
        } elseif {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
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

# Free sites nearest to x y (um) for a cell of the given width: its left
# edge and its row
proc spare_site {x y width rows spans} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]

    set offsets {}
    dict for {low entries} $rows {
        set height [[[lindex $entries 0 2] getBBox] dy]
        lappend offsets [list [expr {abs($low + $height / 2 - $target_y)}] $low]
    }

    set best {}
    set least inf
    foreach pair [lsort -integer -index 0 $offsets] {
        lassign $pair offset low
        if {$offset > $least} {
            break
        }
        set entries [dict get $rows $low]
        set row  [lindex $entries 0 2]
        set site [[$row getSite] getWidth]
        set row_x [lindex [$row getOrigin] 0]
        set taken [expr {[dict exists $spans $low] ? [dict get $spans $low] : {}}]
        foreach stretch [spare_free_stretches [lmap entry $entries { lrange $entry 0 1 }] $taken] {
            lassign $stretch a b
            set first [expr {$row_x + int(ceil(($a - $row_x) / double($site))) * $site}]
            set last  [expr {$row_x + int(floor(($b - $width - $row_x) / double($site))) * $site}]
            if {$last < $first} {
                continue
            }
            set left [expr {$row_x + round(($target_x - $width / 2 - $row_x) / double($site)) * $site}]
            set left [expr {min(max($left, $first), $last)}]
            set distance [expr {hypot($left + $width / 2.0 - $target_x, $offset)}]
            if {$distance < $least} {
                set least $distance
                set best [list $left $row]
            }
        }
    }
    if {$best eq {}} {
        error "spares: no free sites near $x $y"
    }
    return $best
}

# Place each planned cluster beside the logic that it serves, on free sites
# of the legalized rows, tie every input, leave every output open and write
# the plan report. The spares take only free sites, so that no placed cell
# moves for them: a few hundred cells moved by the legalizer were enough to
# give the tile another clock tree. Gates and tie cells are dont_touch. The
# flops are not, since a dont_touch flop stops the clock tree builder; they
# are fixed with their clock tied low instead, so that no tree reaches them
# and no repair sizes them.
proc insert_spares {cells clusters keep_out halo_um report_file} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]

    # Widest cells first, so that the flops stand nearest the centre
    set entries {}
    foreach {label master_name tie} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        lappend entries [list $label $master $tie [$master getWidth]]
    }
    set entries [lsort -integer -decreasing -index 3 $entries]

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
    }
    set spans [spare_taken_spans $halo_um $keep_out]

    file mkdir [file dirname $report_file]
    set handle [open $report_file w]
    puts $handle "# Generated by flow/lib/spares.tcl (insert_spares) after legalization"
    puts $handle "# cluster name centre_x centre_y served_cells box_x0 box_y0 box_x1 box_y1"
    puts $handle "# cell instance master x y orient tied_pin:net ... open:pin ..."
    set total 0
    set area  0.0

    foreach {cluster patterns band} $clusters {
        if {[lindex $band 0] eq "keep_out"} {
            lassign [spare_centroid $patterns [lindex $keep_out 0]] centre_x centre_y served
            lassign [lindex $keep_out 0] x0 y0 x1 y1
            switch [lindex $band 1] {
                north   { set centre_y [expr {$y1 + 0.5}] }
                south   { set centre_y [expr {$y0 - 0.5}] }
                east    { set centre_x [expr {$x1 + 0.5}] }
                west    { set centre_x [expr {$x0 - 0.5}] }
                default { error "spares: no side [lindex $band 1] of the keep-out box" }
            }
        } else {
            lassign [spare_centroid $patterns [spare_band_box $band]] centre_x centre_y served
        }

        # A centre on a block, its halo or a keep-out box moves to the
        # nearest free site of the widest cell, so that the cluster stays
        # around its centre
        if {[spare_point_taken $centre_x $centre_y $halo_um $keep_out]} {
            lassign [lindex $entries 0] label master tie width
            lassign [spare_site $centre_x $centre_y $width $rows $spans] x row
            set box [$row getBBox]
            puts [format "spares: %-20s centre %.2f %.2f lies on a block or keep-out box, moved to a free site" \
                      $cluster $centre_x $centre_y]
            set centre_x [expr {($x + $width / 2.0) / $dbu}]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }

        # A tie net is named apart from its tie cell, since Verilog readers
        # refuse a net and a cell of one name
        set tie_nets {}
        foreach tie {high low} {
            dict set tie_nets $tie [odb::dbNet_create $block "spare_${cluster}_$tie"]
        }

        set lines {}
        set xs {}
        set ys {}
        foreach entry $entries {
            lassign $entry label master tie width
            lassign [spare_site $centre_x $centre_y $width $rows $spans] x row
            set y [[$row getBBox] yMin]
            set name "spare_${cluster}_$label"
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend spans $y [list $x [expr {$x + $width}]]
            lappend xs $x [expr {$x + $width}]
            lappend ys $y [expr {$y + [$master getHeight]}]

            set tied {}
            set open {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [$mterm getName]
                if {[$mterm getIoType] eq "OUTPUT" && ![string match TIE* [$master getName]]} {
                    lappend open "open:$pin"
                    continue
                }
                [$inst findITerm $pin] connect [dict get $tie_nets $tie]
                lappend tied "$pin:spare_${cluster}_$tie"
            }
            if {![string match SDF* [$master getName]]} {
                $inst setDoNotTouch 1
            }
            lappend lines [format "cell %-40s %-22s %9.3f %9.3f %-3s %s" $name [$master getName] \
                               [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] \
                               [join [concat $tied $open]]]
            incr total
            set area [expr {$area + $width * [$master getHeight] / double($dbu * $dbu)}]
        }

        # The tie nets are dont_touch too, so that repair never buffers them
        dict for {tie net} $tie_nets {
            $net setDoNotTouch 1
        }

        set box [lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                                  [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] {
            expr {$value / double($dbu)}
        }]
        puts $handle [format "cluster %-20s %9.3f %9.3f %6d %9.3f %9.3f %9.3f %9.3f" \
                          $cluster $centre_x $centre_y $served {*}$box]
        puts $handle [join $lines \n]
        puts [format "spares: %-20s beside %5d cells centred at %8.2f %8.2f, in %.2f x %.2f um" \
                  $cluster $served $centre_x $centre_y \
                  [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}]]
    }
    close $handle
    global_connect
    puts [format "spares: %d cells in %d clusters, %.2f um2" $total [expr {[llength $clusters] / 3}] $area]
}
