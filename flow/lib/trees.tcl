# ============================================================================
# trees.tcl : trees, clock arrival and slack at hardened blocks
# ============================================================================

# Nearest point to x y, moving along one axis only, where a cell of the
# given half width fits inside a row; rows stop short of the blocks, so the
# point lies in a channel or a margin
proc row_point {x y axis half_width} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set best  {}
    set least inf
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [expr {[$box xMin] / double($dbu) + $half_width}]
        set x1 [expr {[$box xMax] / double($dbu) - $half_width}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        if {$x1 < $x0} {
            continue
        }
        if {$axis eq "y"} {
            if {$x < $x0 || $x > $x1} {
                continue
            }
            set point [list $x [expr {($y >= $y0 && $y < $y1) ? $y : ($y0 + $y1) / 2}]]
        } else {
            if {$y < $y0 || $y > $y1} {
                continue
            }
            set point [list [expr {min(max($x, $x0), $x1)}] $y]
        }
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $least} {
            set least $distance
            set best  $point
        }
    }
    if {$best eq {}} {
        error "trees: no row holds a cell on the line through $x $y along $axis"
    }
    return $best
}

# Spans of fixed cells in each row, in database units, keyed by the row's
# lower edge; tree cells are fixed where they are made, so that the
# legalizer moves the others out of their way
proc fixed_spans {} {
    if {[info exists ::tree_spans]} {
        return
    }
    set ::tree_spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED} || [$inst isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend ::tree_spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
}

# New cell, fixed at the free sites of a row nearest to x y
proc place_tree_cell {name master_name x y} {
    fixed_spans
    set block  [ord::get_db_block]
    set dbu    [$block getDefUnits]
    set master [[ord::get_db] findMaster $master_name]
    set width  [$master getWidth]
    set x_dbu  [expr {round($x * $dbu)}]
    set y_dbu  [expr {round($y * $dbu)}]

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x_dbu && $x_dbu < [$box xMax]} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend rows [list [expr {abs($centre - $y_dbu)}] $row]
        }
    }
    foreach entry [lrange [lsort -integer -index 0 $rows] 0 40] {
        set row  [lindex $entry 1]
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set spans [expr {[dict exists $::tree_spans [$box yMin]] ? [dict get $::tree_spans [$box yMin]] : {}}]
        set start [expr {[$box xMin] + (($x_dbu - $width / 2 - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step < 200} {incr step} {
            set left [expr {$start + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site}]
            if {$left < [$box xMin] || $left + $width > [$box xMax]} {
                continue
            }
            set free 1
            foreach span $spans {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient [$row getOrient]
                $inst setLocation $left [$box yMin]
                $inst setPlacementStatus FIRM
                dict lappend ::tree_spans [$box yMin] [list $left [expr {$left + $width}] $name]
                return $inst
            }
        }
    }
    error "trees: no free sites for $name near $x $y"
}

# Remove a tree cell and free its sites
proc remove_tree_cell {inst} {
    set box  [$inst getBBox]
    set name [$inst getName]
    set row  [$box yMin]
    if {[dict exists $::tree_spans $row]} {
        dict set ::tree_spans $row [lsearch -all -inline -not -index 2 -exact [dict get $::tree_spans $row] $name]
    }
    odb::dbInst_destroy $inst
}

# New net from a cell output to the given input pins
proc drive_pins {name sig_type output pins} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType $sig_type
    $output connect $net
    foreach pin $pins {
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
    }
    return $net
}

# Balanced binary tree from loads {x y pin} up to one driver. Each level
# pairs neighbours along its axis, x or y, within groups that share the
# other coordinate; the pair's driver stands on the pair's bisector at the
# nearest point where a row holds it, so both wires from it are equally
# long. Returns the root's {x y input_pin} and the tree's cells and nets.
proc build_pin_tree {prefix loads levels master_name sig_type} {
    set dbu    [[ord::get_db_block] getDefUnits]
    set master [[ord::get_db] findMaster $master_name]
    set half   [expr {[$master getWidth] / 2.0 / $dbu + 0.3}]
    set cells  {}
    set nets   {}
    set nodes  $loads
    set level  0
    foreach axis $levels {
        set index [expr {$axis eq "x" ? 0 : 1}]
        set other [expr {1 - $index}]
        set groups {}
        foreach node $nodes {
            dict lappend groups [expr {round([lindex $node $other])}] $node
        }
        set next {}
        set count 0
        dict for {key members} $groups {
            set members [lsort -real -index $index $members]
            if {[llength $members] % 2} {
                error "trees: $prefix level $level has an odd group of [llength $members] at $key"
            }
            foreach {first second} $members {
                set middle [expr {([lindex $first $index] + [lindex $second $index]) / 2.0}]
                if {$axis eq "x"} {
                    set point [row_point $middle [lindex $first 1] y $half]
                } else {
                    set point [row_point [lindex $first 0] $middle x $half]
                }
                set name [format "%s_%d_%d" $prefix $level $count]
                set cell [place_tree_cell $name $master_name {*}$point]
                lappend nets [drive_pins ${name}_out $sig_type [$cell findITerm Y] \
                                  [list [lindex $first 2] [lindex $second 2]]]
                lappend cells $cell
                lappend next [list {*}$point [$cell findITerm A]]
                incr count
            }
        }
        set nodes $next
        incr level
    }
    if {[llength $nodes] != 1} {
        error "trees: $prefix ends in [llength $nodes] roots"
    }
    return [list [lindex $nodes 0] $cells $nets]
}

# Chain of cells spread evenly from one point to another, the last, of its
# own size where one is given, at the end point. Returns the first cell's input pin, the last cell's output pin
# and the cells and nets of the chain.
proc build_chain {prefix from to count master_name sig_type {last_master ""}} {
    set dbu    [[ord::get_db_block] getDefUnits]
    set master [[ord::get_db] findMaster $master_name]
    set half   [expr {[$master getWidth] / 2.0 / $dbu + 0.3}]
    lassign $from x0 y0
    lassign $to   x1 y1
    set cells {}
    set nets  {}
    set input  {}
    set output {}
    for {set k 1} {$k <= $count} {incr k} {
        set x [expr {$x0 + ($x1 - $x0) * $k / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $k / double($count)}]
        set master [expr {$k == $count && $last_master ne "" ? $last_master : $master_name}]
        set cell [place_tree_cell ${prefix}_$k $master {*}[row_point $x $y x $half]]
        if {$output ne {}} {
            lappend nets [drive_pins ${prefix}_[expr {$k - 1}]_out $sig_type $output [list [$cell findITerm A]]]
        } else {
            set input [$cell findITerm A]
        }
        set output [$cell findITerm Y]
        lappend cells $cell
    }
    return [list $input $output $cells $nets]
}

# Centre of a pin's shapes in microns
proc pin_centre {iterm} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Remove buffers and inverters left without loads, back from a net whose
# loads were taken away
proc remove_dangling_drivers {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]
        if {[llength $loads] > 0} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            break
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

# Interpolated value of a Liberty timing table of one block pin, read from
# the view: the clock tree delay inside the block at the pin's slew
proc liberty_pin_table {liberty_file pin_name timing_type table_name slew} {
    set handle [open $liberty_file]
    set text [read $handle]
    close $handle

    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "trees: $liberty_file has no pin $pin_name"
    }
    set at [string first "timing_type : $timing_type;" $text $start]
    set end [string first "pin(" $text [expr {$start + 1}]]
    if {$at < 0 || ($end >= 0 && $at > $end)} {
        error "trees: pin $pin_name of $liberty_file has no $timing_type arc"
    }
    if {![regexp -start $at "$table_name\\((\\w+)\\) \{\\s*values\\(\"(\[^\"\]+)\"\\)" $text -> template values]} {
        error "trees: no $table_name table in the $timing_type arc of $pin_name"
    }
    if {![regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
        error "trees: template $template of $liberty_file has no index"
    }
    set index  [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]

    set last [expr {[llength $index] - 1}]
    for {set k 0} {$k < $last - 1 && $slew > [lindex $index [expr {$k + 1}]]} {incr k} {}
    set x0 [lindex $index $k]
    set x1 [lindex $index [expr {$k + 1}]]
    set v0 [lindex $values $k]
    set v1 [lindex $values [expr {$k + 1}]]
    return [expr {$v0 + ($v1 - $v0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Register output that drives a pin through buffers and inverters, and the
# count of inversions on the way: {iterm inversions}
proc driving_register {iterm} {
    set inversions 0
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "trees: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            incr inversions [string match INV* $master]
            set iterm [[$driver getInst] findITerm A]
            continue
        }
        return [list $driver $inversions]
    }
}

# Mean arrival at the registers inside blocks: each block's clock pin
# arrival, midway between early and late, and the clock tree delay inside
# the block, midway between its view's shortest and longest, at the pin's slew
proc block_clock_arrival {insts pin_name liberty_file} {
    set total 0.0
    foreach inst $insts {
        set pin  [get_pins [$inst getName]/$pin_name]
        set slew [get_property $pin slew_max_rise]
        set pin_arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        set shortest [liberty_pin_table $liberty_file $pin_name min_clock_tree_path cell_rise $slew]
        set longest  [liberty_pin_table $liberty_file $pin_name max_clock_tree_path cell_rise $slew]
        set total [expr {$total + $pin_arrival + ($shortest + $longest) / 2}]
    }
    return [expr {$total / [llength $insts]}]
}

# Insertion delay and skew of a clock across the hierarchy for each corner:
# the registers inside blocks count by their view's clock tree delay, and
# early and late derates both stand in the spread
proc report_block_clock {build_dir name clock corners} {
    set handle [open $build_dir/reports/$name.hierarchy.clock.rpt w]
    foreach corner $corners {
        with_output_to_variable latency_text {
            report_clock_latency -clock $clock -corner $corner -include_internal_latency -digits 1
        }
        with_output_to_variable skew_text {
            report_clock_skew -clock $clock -corner $corner -include_internal_latency -digits 1
        }
        if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s+([-\d.]+) skew} $latency_text -> early late spread]} {
            error "report: no latency of $clock at $corner"
        }
        set summary [format "%-12s %s %-5s insertion %6.1f to %6.1f ps, spread %6.1f ps" \
                         $name $clock $corner $early $late $spread]
        puts $summary
        puts $handle $summary
        puts $handle $latency_text
        puts $handle $skew_text
    }
    close $handle
}

# Worst setup and hold slack at each group of pins of every instance of a
# block
proc report_block_pins {build_dir name master_name patterns} {
    set handle [open $build_dir/reports/$name.blocks.rpt w]
    puts $handle [format "%-16s %-8s %s" instance check [join [lmap pattern $patterns { format %10s [string trimright $pattern *] }] " "]]
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    foreach inst [lsort $names] {
        foreach {check property} {setup slack_max hold slack_min} {
            set slacks {}
            foreach pattern $patterns {
                set worst inf
                foreach pin [get_pins $inst/$pattern] {
                    set worst [expr {min($worst, [get_property $pin $property])}]
                }
                lappend slacks [format %10.1f $worst]
            }
            puts $handle [format "%-16s %-8s %s" $inst $check [join $slacks " "]]
        }
    }
    close $handle
}

# Copy of a cell, of the same kind in the given size, beside a point: its
# inputs on the original's nets and its output on a new net to the given pins
proc copy_cell {inst master_name name x y output_pin pins sig_type} {
    set copy [place_tree_cell $name $master_name $x $y]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    drive_pins ${name}_out $sig_type [$copy findITerm $output_pin] $pins
    return $copy
}

# Mean arrival of the rising clock at the named pins, midway between early
# and late
proc mean_pin_arrival {pin_names} {
    set total 0.0
    foreach name $pin_names {
        set pin [get_pins $name]
        set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    return [expr {$total / [llength $pin_names]}]
}
