# ============================================================================
# handoff_sdc.tcl : clock arrivals and port credits of a final layout
# ============================================================================

source $::env(CHECK_SETUP)

# One corner a session: with two loaded, the arrivals mix them
set corner $::env(CHECK_CORNER)
read_kit_corners $lef_files [dict create $corner $::env(CHECK_LIBERTY)]
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# Every port delay command in the order that the SDC runs it, with its side
# and ports, so that each line of the SDC can be matched to its ports
set delay_commands {}
proc note_delay_command {command operation} {
    set side [lsearch -inline -regexp [lrange $command 1 end] {^-(max|min)$}]
    set ports [lmap port [lindex $command end] { get_full_name $port }]
    lappend ::delay_commands [list [lindex $command 0] [string range $side 1 end] $ports]
}
trace add execution set_input_delay enter note_delay_command
trace add execution set_output_delay enter note_delay_command

# The committed SDC as sign-off reads it, after the clock tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set handle [open $::env(CHECK_TIMING) w]
puts $handle "# [current_design] [file tail $::env(CHECK_SDC)] at $corner with [file tail $::env(CHECK_SPEF)], ps"

# ----------------------------------------------------------------------------
# Reference register of each clock
# ----------------------------------------------------------------------------

# The port delays count from this register's clock pin: its late arrival
# for input -max and output -min, its early arrival for the other two
puts $handle "# clock name, reference register, early and late arrival"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[lsearch -exact $words -reference_pin] < 0} {
        error "handoff_sdc: $name has no reference register after the tree"
    }
    set reference [lindex $words end]
    with_output_to_variable text { report_arrival -digits 4 $reference }
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "handoff_sdc: no rising arrival of $name at [get_full_name $reference]"
    }
    puts $handle [format "clock %s %s %.4f %.4f" $name [get_full_name $reference] $early $late]
}

# ----------------------------------------------------------------------------
# Port delay commands
# ----------------------------------------------------------------------------

puts $handle "# delay command, side and ports, in the order of the SDC"
foreach command $delay_commands {
    lassign $command name side ports
    puts $handle "delay $name $side [join $ports]"
}

# ----------------------------------------------------------------------------
# Clock reconvergence credit of each port
# ----------------------------------------------------------------------------

# Sign-off takes back the derate on the part of the clock tree that a
# port's launching or capturing register shares with the reference register,
# which a port delay from a clock port cannot see. Each port gets the credit
# of its worst setup and worst hold path as slack, or a dash where it has no
# path on that side.
puts $handle "# port, setup and hold credit"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set credits {}
    foreach side {max min} {
        if {[get_property $port direction] eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
        }
        if {![llength $ends]} {
            lappend credits -
            continue
        }
        set credit [sta::time_sta_ui [[lindex $ends 0] check_crpr]]
        lappend credits [format %.4f [expr {($side eq "max" ? $credit : -$credit) + 0.0}]]
    }
    puts $handle "credit [get_full_name $port] [join $credits]"
}
close $handle

puts "handoff_sdc: [llength [all_clocks]] clocks and [llength $delay_commands] delay commands at $corner written to\
      $::env(CHECK_TIMING)"
