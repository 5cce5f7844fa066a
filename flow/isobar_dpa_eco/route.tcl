# ============================================================================
# route.tcl : new connections of the changed nets, all else held
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Every existing net is special wiring here, so that the router keeps it
# exactly. A new pin of an existing net has a net of its own, to a pin on
# that net's wire, and the new nets and these are routed on M2 to M4.
read_kit_lefs $lef_files
read_def $eco_dir/7_held.def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# New wire stays below M5: M5 is blocked around each tap in this session
set handle [open $eco_dir/7_held.block]
foreach line [split [read $handle] \n] {
    if {[regexp {^(M\d) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> layer x1 y1 x2 y2]} {
        odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
}
close $handle

set_routing_layers -signal $signal_layers -clock $clock_layers

# Nets routed whole keep to the lower layers
set fresh {}
set handle [open $eco_dir/7_held.fresh]
foreach line [split [read $handle] \n] {
    if {$line ne "" && ![string match #* $line]} {
        lappend fresh $line
    }
}
close $handle
set_net_routing -layers $eco_route_layers [get_nets $fresh]
global_route -verbose
detailed_route -output_drc $eco_dir/reports/7_route.drc.rpt -verbose 1 -no_timing
write_def $eco_dir/7_routed.def
