# ============================================================================
# floorplan.tcl : tile die, tracks, scan flops, taps, grid and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_kit $lef_files $liberty_files
read_netlist $netlist $design
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# The die is sized for the cells as they will stand once the flops are
# swapped for their larger scan twins.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area   [expr {$cell_area * 100.0 / $utilization}]
set rows        [expr {int(ceil(sqrt($core_area / $aspect_ratio) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
          $cell_area $core_width $core_height $rows $die_width $die_height]

initialize_floorplan \
    -site      $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.045 -y_pitch 0.270
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.081 -y_pitch 0.270
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.117 -y_pitch 0.270
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.153 -y_pitch 0.270
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.189 -y_pitch 0.270
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.225 -y_pitch 0.270
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.270 -y_pitch 0.270
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

swap_scan_flops $scan_twins scan_en

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------

# The gates that the clock port drives stand in a column beside the clock
# pin, so that the stall reaches their enable with the least wire.
set clock_net [[$block findBTerm clk] getNet]
set root_gates {}
foreach iterm [$clock_net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend root_gates [[$iterm getInst] getName]
    }
}
set tap  [[ord::get_db] findMaster $tap_master]
set rows [lsort -integer -index 1 [lmap row [$block getRows] { list $row [lindex [$row getOrigin] 1] }]]
set row_index 0
foreach name [lsort $root_gates] {
    set gate [$block findInst $name]
    lassign [lindex $rows $row_index] row row_y
    set x [lindex [$row getOrigin] 0]

    # First site in the row that is clear of the taps
    set taps_in_row {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst getMaster] eq $tap && [$box yMin] == $row_y} {
            lappend taps_in_row [list [$box xMin] [$box xMax]]
        }
    }
    foreach span [lsort -integer -index 0 $taps_in_row] {
        if {[lindex $span 0] < $x + [[$gate getMaster] getWidth]} {
            set x [expr {max($x, [lindex $span 1])}]
        }
    }

    $gate setOrient [$row getOrient]
    $gate setLocation $x $row_y
    $gate setPlacementStatus FIRM
    incr row_index
}
puts "floorplan: [llength $root_gates] root clock gates beside the clock pin"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5

# Rails on M1 with M2 over them, as the cells' pins need; M5 straps only, so
# that the top reaches them from above and M3 and M4 stay free for signals
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die_x [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_y [expr {double([[$block getDieArea] yMax]) / $dbu}]
set core_low_x  $core_margin
set core_high_x [expr {$die_x - $core_margin}]
set core_low_y  $core_margin
set core_high_y [expr {$die_y - $core_margin}]
set straps [supply_spans $south_pin_layer x $pin_clearance]

# Control and scan at the west end of the south edge, clock first
set control {}
foreach name $control_pins {
    if {[string match {*\[\*\]} $name]} {
        lappend control {*}[bus_ports [string range $name 0 end-3]]
    } else {
        lappend control $name
    }
}
set control_end [expr {$core_low_x + [llength $control] * $control_pitch}]
place_edge_pins $control south $south_pin_layer $core_low_x $control_end $straps

# A operands along the west edge and B operands along the rest of the south
# edge, both in bit order, so that each slot meets its two bytes at the same
# distance along both edges
place_edge_pins [bus_ports a_data] west  $west_pin_layer  $core_low_y $core_high_y
place_edge_pins [bus_ports b_data] south $south_pin_layer \
    [expr {$control_end + 2 * $control_pitch}] $core_high_x $straps

# Result over the middle half of the east edge
set quarter [expr {($core_high_y - $core_low_y) / 4}]
place_edge_pins [bus_ports c_data] east $east_pin_layer \
    [expr {$core_low_y + $quarter}] [expr {$core_high_y - $quarter}]

save_stage $build_dir 1_floorplan
report_design_area
