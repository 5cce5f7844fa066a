# ============================================================================
# correlate.tcl : endpoint slacks of a final layout at one corner
# ============================================================================

source $::env(CHECK_SETUP)

# One corner a session, as sign-off times it
set corner  $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

set ::clock_tree_built 1
read_kit_corners $lef_files [dict create $corner $::env(CHECK_LIBERTY)]
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

# Parasitics as the flow's routed sessions take them, with the kit's via
# resistances, or from a given SPEF to tell extraction apart from delay
# calculation
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)

    # A SPEF of another layout reads with warnings only, and its nets keep
    # no parasitics: stop on any timed driver that has loads and none
    report_parasitic_annotation -report_unannotated > $out_dir/annotation_$corner.rpt
    set handle [open $out_dir/annotation_$corner.rpt]
    set text [read $handle]
    close $handle
    if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "correlate: no count of partly annotated drivers in $out_dir/annotation_$corner.rpt"
    }
    set bare 0
    set listing 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {[string match "Found *" $name]} {
            set listing [expr {![string match "*partially*" $name]}]
            continue
        }
        if {!$listing || $name eq ""} {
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
            incr bare
        }
    }
    if {$partial > 0 || $bare > 0} {
        error "correlate: $::env(CHECK_SPEF) leaves $bare timed drivers without parasitics and $partial with them in part"
    }
} else {
    apply_via_resistance $via_resistance
    extract_parasitics -for_timing -ext_model_file $extraction_rules
}

# Every endpoint's worst slack
proc write_endpoints {file_name side} {
    set handle [open $file_name w]
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set pin  [$end pin]
        set name [get_full_name $pin]
        puts $handle [format "%s\t%.3f" $name [expr {[$end slack] * 1e12}]]
    }
    close $handle
    return [llength $ends]
}

set setup_count [write_endpoints $out_dir/setup_$corner.tsv max]
set hold_count  [write_endpoints $out_dir/hold_$corner.tsv min]
report_checks -path_delay max -group_path_count 20 -digits 4 > $out_dir/setup_$corner.rpt
report_checks -path_delay min -group_path_count 20 -digits 4 > $out_dir/hold_$corner.rpt
puts [format "correlate: %s %d setup and %d hold endpoints, setup WNS %.1f ps, hold WNS %.1f ps" \
          $corner $setup_count $hold_count [worst_slack -max] [worst_slack -min]]
