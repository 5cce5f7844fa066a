# ============================================================================
# place.tcl : top global placement, scan stitching, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_kit $lef_files $liberty_files
restore_stage $build_dir 2_pdn [list $sdc_func]
apply_wire_rc $layer_rc $signal_wire_rc $clock_wire_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Tile grid and core
# ----------------------------------------------------------------------------

set tile_names {}
set edges_x    {}
set edges_y    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
        continue
    }
    lappend tile_names [$inst getName]
    set box [$inst getBBox]
    lappend edges_x [$box xMin] [$box xMax]
    lappend edges_y [$box yMin] [$box yMax]
}
set grid_box [lmap value [list [tcl::mathfunc::min {*}$edges_x] [tcl::mathfunc::min {*}$edges_y] \
                               [tcl::mathfunc::max {*}$edges_x] [tcl::mathfunc::max {*}$edges_y]] {
    expr {$value / double($dbu)}
}]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {$value / double($dbu)}
}]

# ----------------------------------------------------------------------------
# East margin region
# ----------------------------------------------------------------------------

# The drain's row registers and the multiplexers before them are held in
# the east margin with the register file. Left free, they spread towards
# their tiles, so that the row select and the shift path crossed the die
# twice. The west margin needs no region, and one there crowded the FIFOs
# so that placement added 9,000 buffers.
lassign $grid_box grid_x0 grid_y0 grid_x1 grid_y1
lassign $core_box core_x0 core_y0 core_x1 core_y1
set region [odb::dbRegion_create $block east_margin]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($grid_x1 + $tile_halo) * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]

# The drain's rows of the southern tile rows take bands of their own in the
# margin, each beside its own tile row and north of the crowded corner. In
# the east margin region they gathered in the south-east corner with the
# register file, where the router's violations of release 1.1 lay. The bands
# leave the channels' east ends to the channels' own repeaters. The drain's
# control and the northern rows stay in the east margin: moved with row 2,
# the row select missed setup into the northern rows.
set band_regions {}
dict for {tile_row pattern} $drain_row_bands {
    set tile_box [[$block findInst [format "u_tile_r%d_c%d" $tile_row [expr {$grid_columns - 1}]]] getBBox]
    set band_y0  [expr {max([$tile_box yMin] / double($dbu), [lindex $crowded_corner 3])}]
    set band [odb::dbRegion_create $block drain_row_$tile_row]
    $band setRegionType INCLUSIVE
    odb::dbBox_create $band [expr {round(($grid_x1 + $tile_halo) * $dbu)}] [expr {round($band_y0 * $dbu)}] \
        [expr {round($core_x1 * $dbu)}] [$tile_box yMax]
    lappend band_regions $pattern $band
}

set held 0
foreach inst [$block getInsts] {
    foreach pattern $east_modules {
        if {[string match $pattern [$inst getName]]} {
            set target $region
            foreach {name_pattern band} $band_regions {
                if {[regexp $name_pattern [$inst getName]]} {
                    set target $band
                }
            }
            $target addInst $inst
            incr held
            set data [$inst findITerm D]
            if {$data eq "NULL" || [$data getNet] eq "NULL"} {
                break
            }
            set driver [[$data getNet] getFirstOutput]
            if {$driver ne "NULL" && ![[$driver getInst] isBlock] && [[$driver getInst] getRegion] eq "NULL"
                && ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
                $target addInst [$driver getInst]
                incr held
            }
            break
        }
    }
}
puts "place: $held registers and their input cells held in the east margin"
foreach {name_pattern band} $band_regions {
    puts "place: [llength [$band getRegionInsts]] drain cells held in region [$band getName]"
}

# ----------------------------------------------------------------------------
# Crowded corner
# ----------------------------------------------------------------------------

# The corner's taps and end caps are fixed under it, which the placement check
# takes for a fault, so the blockage serves global placement alone
set corner_blockage [create_blockage -region $crowded_corner -max_density $corner_density]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
save_stage $build_dir 3_1_global

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_top_chains $scan_chains [expr {$scan_chains / $grid_rows}] $scan_band $grid_box $core_box $lockup_master
save_stage $build_dir 3_2_scan

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

buffer_ports

# Case analysis keeps the scan enable out of buffer_ports, so its port gets
# its buffer by hand, just inside the pin
set pin_box [[$block findBTerm scan_en] getBBox]
set buffer_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set buffer_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -location [list $buffer_x $buffer_y] \
    -buffer_name scan_en_port -net_name scan_en_buffered

# The scan enable is held by case analysis, which keeps it out of repair;
# it is freed here so that its thousands of loads get a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
repair_timing -setup

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

odb::dbBlockage_destroy $corner_blockage
detailed_placement

# Spare cells on free sites, beside the logic that they serve, none inside
# the crowded south-east corner
insert_spares $spare_cells $spare_clusters_isobar_dpa [list $crowded_corner] $tile_halo \
    $build_dir/reports/spares.place.plan.txt
check_placement -verbose

# Supply pins of the buffers, resized cells and lockup latches
global_connect

estimate_parasitics -placement
save_stage $build_dir 3_place
report_stage $build_dir 3_place
write_top_chains $build_dir/reports/3_place.chains.rpt $scan_chains [expr {$scan_chains / $grid_rows}]

# ----------------------------------------------------------------------------
# Tile pins
# ----------------------------------------------------------------------------

# Worst slack through each tile's broadcast, stall, reset and result pins
set handle [open $build_dir/reports/3_place.tiles.rpt w]
puts $handle [format "%-14s %10s %10s %10s %10s %10s %10s" tile a_data b_data ctl stall rst c_data]
foreach inst [lsort $tile_names] {
    set slacks {}
    foreach pins [list "$inst/a_data*" "$inst/b_data*" "$inst/ctl*" "$inst/stall" "$inst/rst" "$inst/c_data*"] {
        set worst inf
        foreach pin [get_pins $pins] {
            set worst [expr {min($worst, [get_property $pin slack_max])}]
        }
        lappend slacks [format %.1f $worst]
    }
    puts $handle [format "%-14s %10s %10s %10s %10s %10s %10s" $inst {*}$slacks]
}
close $handle

# The stall paths, from stall_q to each tile's stall pin
report_checks -to [get_pins */stall] -endpoint_path_count 1 -group_path_count 16 \
    -fields {slew cap fanout} -digits 1 > $build_dir/reports/3_place.stall.rpt

# ----------------------------------------------------------------------------
# Drop estimate
# ----------------------------------------------------------------------------

# The top's cells at the default activity and each tile at its estimated
# power, fed from the bumps; the kit gives M8 and M9 no resistance
dict for {layer resistance} $supply_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
dict for {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance
}
foreach name $tile_names {
    set_pdnsim_inst_power -inst $name -power $tile_power_estimate
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.csv \
        -voltage_file $build_dir/reports/3_place.$net.voltage.csv
}
