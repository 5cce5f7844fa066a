# ============================================================================
# flat.tcl : timing and clock arrival across both levels
# ============================================================================

source [file join [file dirname [info script]] .. lib design.tcl]

# One corner a session, as sign-off times them: with both loaded, clock
# latencies of the two corners mixed
set mode       $::env(CHECK_MODE)
set corner     $::env(CHECK_CORNER)
set report_dir $::env(CHECK_REPORTS)
set corners    [list $corner]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Liberty and netlists alone: the tile links as its own netlist, not as a
# macro, so paths run into its cells
read_kit_corners {} [dict create $corner $::env(CHECK_LIBERTY)]
read_verilog $::env(CHECK_TILE_NETLIST)
read_netlist $::env(CHECK_TOP_NETLIST) isobar_dpa

# One set of parasitics serves every corner: the kit has one set of rules
read_spef $::env(CHECK_TOP_SPEF)
set tiles [lsort [lmap tile [get_cells u_tile_r*_c*] { get_name $tile }]]
foreach tile $tiles {
    read_spef -path $tile $::env(CHECK_TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Drivers without parasitics that have loads and a timed arrival; the rest
# drive open outputs or constants of the mode
report_parasitic_annotation -report_unannotated > $report_dir/annotation_$corner.rpt
set loaded {}
set handle [open $report_dir/annotation_$corner.rpt]
foreach line [lrange [split [read $handle] \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set driver [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0} {
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0 && [get_property $driver arrival_max] ne "-INF"} {
        lappend loaded "$name [llength $loads]"
    }
}
close $handle
set handle [open $report_dir/annotation_loaded_$corner.rpt w]
puts $handle [join $loaded \n]
close $handle

# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------

# Spares that a metal-only ECO connected (CHECK_USED_SPARES names its list)
# are functional cells of the top: a flop among them without a clock
# arrival stops the session before its slack is written
proc slack_text {value} {
    if {$value eq "" || abs($value) > 1e29} {
        return untimed
    }
    return [format %.1f $value]
}

set used_spares {}
if {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""} {
    set handle [open $::env(CHECK_USED_SPARES)]
    foreach line [split [read $handle] \n] {
        if {[regexp {^used\s+(\S+)} $line -> name]} {
            lappend used_spares [string map {\\ {}} $name]
        }
    }
    close $handle

    set handle [open $report_dir/used_spares_$corner.txt w]
    puts $handle "mode $mode corner $corner used_spares [llength $used_spares]"
    foreach name $used_spares {
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1} {
            error "flat: the used spare $name is not a cell of the netlist"
        }
        if {![get_property $cell is_sequential]} {
            puts $handle "$name gate"
            continue
        }
        set arrival [get_property [get_pins $name/CLK] arrival_min_rise]
        if {$arrival > 1e30} {
            error "flat: the used spare flop $name has no clock arrival"
        }
        set line [format "%s flop clock %.1f" $name $arrival]
        foreach pin {D SI} {
            set data [get_pins $name/$pin]
            append line " $pin setup [slack_text [get_property $data slack_max]]" \
                " hold [slack_text [get_property $data slack_min]]"
        }
        puts $handle $line
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set handle [open $report_dir/slack_$corner.txt w]
puts $handle "mode $mode tiles [llength $tiles] unannotated_loaded [llength $loaded]"
foreach corner $corners {
    puts $handle [format "slack %s setup_wns %.2f setup_tns %.2f hold_wns %.2f hold_tns %.2f" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    report_checks -path_delay max -scene $corner -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $report_dir/setup_$corner.rpt
    report_checks -path_delay min -scene $corner -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $report_dir/hold_$corner.rpt
}

# ----------------------------------------------------------------------------
# Stall paths
# ----------------------------------------------------------------------------

# The stall register and, in each tile, the enables of the clock gates of its
# control block, found by name and by the cell's kind
set stall_flops [get_cells -quiet -filter "is_sequential == 1" *stall_q*]
puts $handle "stall_register [llength $stall_flops] [lmap flop $stall_flops { get_full_name $flop }]"
foreach tile $tiles {
    set gates [get_cells -quiet -filter "is_clock_gate == 1" $tile/u_control*]
    set enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == ENA"]
    puts $handle "stall_gates $tile [llength $enables]"
    if {[llength $stall_flops] != 1 || [llength $enables] == 0} {
        continue
    }
    foreach corner $corners {
        foreach side {max min} {
            report_checks -from $stall_flops -to $enables -path_delay $side -scene $corner \
                -group_path_count 1 -format json > $report_dir/stall_${tile}_${side}_$corner.json
            report_checks -from $stall_flops -to $enables -path_delay $side -scene $corner \
                -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report_dir/stall_$corner.rpt
        }
    }
}
close $handle

# ----------------------------------------------------------------------------
# Tile input pins
# ----------------------------------------------------------------------------

# Earliest data at each tile's operand and control pins against the early
# clock arrival at the tile's registers, which the tile's minimum input
# delay counts from (specification, section 11.2). The mode heads the file,
# so that a report of one mode never passes for the other.
set handle [open $report_dir/tile_pins_$corner.txt w]
puts $handle "mode $mode corner $corner"
puts $handle [format "# %-14s %10s %10s %10s %10s" tile "clock" a_data b_data ctl]
foreach tile $tiles {
    set total 0.0
    set count 0
    foreach pin [get_pins -quiet $tile/*/CLK] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
            continue
        }
        # Spare flops have their clock pin tied (specification, section 9.6),
        # unless an ECO's list names them
        if {[string match spare_* [get_property $cell name]] && [get_full_name $cell] ni $used_spares} {
            continue
        }
        set arrival [get_property $pin arrival_min_rise]
        if {$arrival > 1e30} {
            error "flat: [get_full_name $pin] has no clock arrival"
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "flat: no registers in $tile"
    }
    set mean [expr {$total / $count}]
    set line [format "  %-14s %10.1f" $tile $mean]
    foreach group {a_data b_data ctl} {
        set earliest inf
        foreach outer [get_pins $tile/${group}*] {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $outer] -filter "direction == input"] {
                if {[string match $tile/* [get_full_name $load]]} {
                    set earliest [expr {min($earliest, [get_property $load arrival_min_rise], [get_property $load arrival_min_fall])}]
                }
            }
        }
        append line [format " %10.1f" [expr {$earliest - $mean}]]
    }
    puts $handle $line
}
close $handle

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Arrival of the rising clk edge at every flop's clock pin, without the
# on-chip variation derates, early and late
if {$mode eq "func"} {
    foreach side {-early -late} {
        set_timing_derate $side -cell_delay 1.0
        set_timing_derate $side -net_delay 1.0
    }
    set flops [all_registers -rise_clock clk -edge_triggered -clock_pins]
    set handle [open $report_dir/arrival_$corner.txt w]
    foreach corner $corners {
        foreach pin $flops {
            with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
            if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                puts $handle "$corner [get_full_name $pin] $early $late"
            } else {
                puts $handle "$corner [get_full_name $pin] none none"
            }
        }
    }
    close $handle
}

# ----------------------------------------------------------------------------
# FIFO clock skew
# ----------------------------------------------------------------------------

# Clock pins of the registers behind a clock gate's output, through the
# buffers and inverters of its subtree
proc gated_clock_pins {driver} {
    set pins {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
            lappend pins {*}[gated_clock_pins [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
            lappend pins $load
        }
    }
    return $pins
}

proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# Each operand FIFO's issue register, entries and read pointer, with the
# early arrival of the section above (derates off). A group that is not
# found is written with no registers, so that the check fails on it.
if {$mode eq "func"} {
    set sources {}
    set members {}
    foreach gate [get_cells -quiet -filter "is_clock_gate == 1" u_fifo_*] {
        set name [plain_name $gate]
        if {[regexp {^(u_fifo_[a-z0-9]+)\.u_issue_gate\.u_icg$} $name -> fifo]} {
            set group issue
        } elseif {[regexp {^(u_fifo_[a-z0-9]+)\.g_entry\[(\d+)\]\.u_entry_gate\.u_icg$} $name -> fifo entry]} {
            set group entry_$entry
        } else {
            continue
        }
        dict set sources $fifo,$group $name
        set output [get_pins -of_objects $gate -filter "direction == output"]
        dict set members $fifo,$group [gated_clock_pins $output]
    }
    foreach flop [get_cells -quiet -filter "is_sequential == 1" u_fifo_*] {
        if {[regexp {^(u_fifo_[a-z0-9]+)\.read_pointer\[} [plain_name $flop] -> fifo]} {
            dict set sources $fifo,read_pointer clk
            dict lappend members $fifo,read_pointer [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
        }
    }

    set lines [list "mode $mode corner $corner" \
        [format "# %-10s %-13s %-40s %9s %9s %9s %9s %9s %9s" fifo group source registers unclocked mean min max skew]]
    set pairs {}
    set fifos [lsort -unique [lmap key [dict keys $sources] { lindex [split $key ,] 0 }]]
    foreach fifo $fifos {
        set entries [lsort -dictionary [lmap key [dict keys $sources $fifo,entry_*] { lindex [split $key ,] 1 }]]
        set groups [list issue {*}$entries read_pointer]

        set issue_mean {}
        set issue_first {}
        set issue_last {}
        set worst {}
        foreach group $groups {
            set source missing
            set pins {}
            if {[dict exists $sources $fifo,$group]} {
                set source [dict get $sources $fifo,$group]
                set pins [dict get $members $fifo,$group]
            }
            set arrivals {}
            set unclocked 0
            foreach pin $pins {
                set arrival [get_property $pin arrival_min_rise]
                if {![string is double -strict $arrival] || abs($arrival) > 1e29} {
                    incr unclocked
                } else {
                    lappend arrivals [list $arrival [plain_name $pin]]
                }
            }
            if {[llength $arrivals] == 0} {
                lappend lines [format "  %-10s %-13s %-40s %9d %9d %9s %9s %9s %9s" \
                                   $fifo $group $source 0 $unclocked none none none none]
                continue
            }
            set arrivals [lsort -real -index 0 $arrivals]
            set total 0.0
            foreach entry $arrivals {
                set total [expr {$total + [lindex $entry 0]}]
            }
            set mean  [expr {$total / [llength $arrivals]}]
            set first [lindex $arrivals 0]
            set last  [lindex $arrivals end]
            if {$group eq "issue"} {
                lassign [list $mean $first $last] issue_mean issue_first issue_last
            }
            set skew none
            if {$issue_mean ne ""} {
                set skew [format %.2f [expr {$mean - $issue_mean}]]
            }
            lappend lines [format "  %-10s %-13s %-40s %9d %9d %9.2f %9.2f %9.2f %9s" $fifo $group $source \
                               [llength $arrivals] $unclocked $mean [lindex $first 0] [lindex $last 0] $skew]

            # Worst single pair against the issue register group: each
            # group's earliest and latest register against the issue
            # group's latest and earliest
            if {$group eq "issue" || $issue_mean eq ""} {
                continue
            }
            foreach {register issue} [list $first $issue_last $last $issue_first] {
                set difference [expr {[lindex $register 0] - [lindex $issue 0]}]
                if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
                    set worst [list $difference $register $issue]
                }
            }
        }
        if {$worst ne ""} {
            lassign $worst difference register issue
            lappend pairs [format "  %-10s pair %s %.2f %s %.2f %.2f" $fifo [lindex $register 1] [lindex $register 0] \
                               [lindex $issue 1] [lindex $issue 0] $difference]
        }
    }
    lappend lines "# fifo       pair register arrival issue_register arrival skew" {*}$pairs

    set handle [open $report_dir/fifo_skew_$corner.txt w]
    puts $handle [join $lines \n]
    close $handle
}
puts "flat: $mode mode at $corner written to $report_dir"
