# ============================================================================
# pdn.tcl : top supply grid from the cell rails to the M9 mesh
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_kit $lef_files $liberty_files
restore_stage $build_dir 1_floorplan [list $sdc_func]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell area and mesh
# ----------------------------------------------------------------------------

# The block's supply pins are the M9 straps, where the bumps land
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails on M1 with M2 over them, as the cells' pins need, and M5 strap
# pairs in the margins and channels that lift them to the mesh
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $cell_strap_width -spacing $cell_strap_spacing \
    -pitch $cell_strap_pitch -offset $cell_strap_offset

# M8 across and M9 up over the whole die, tiles included. M6 and M7 carry
# only the via stacks from M5, so that the A rows and results keep M6 and
# the B columns keep M7.
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -pitch $mesh_strap_pitch \
    -offset $mesh_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -pitch $mesh_strap_pitch \
    -offset $mesh_offset -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The kit's stock via arrays between M6 and M7 and between M8 and M9 stand
# closer than its spacing rules allow
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $stack_cuts
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Each tile's M5 straps join the M8 mesh through via stacks
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $stack_cuts

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# No south pin may lie under an M5 strap of the grid
set spans [supply_spans $south_pin_layer x 0.0]
set covered {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $south_pin_layer} {
                continue
            }
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            foreach span $spans {
                if {$centre >= [lindex $span 0] && $centre <= [lindex $span 1]} {
                    lappend covered [$port getName]
                }
            }
        }
    }
}
set covered [lsort -unique $covered]
if {[llength $covered] > 0} {
    error "pdn: [llength $covered] south pins lie under supply straps: [lrange $covered 0 9]"
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Each rail's bumps stand on a square grid of the bump pitch, moved onto the
# nearest M9 strap of their net; written as the drop analysis's sources
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
foreach {net start voltage} [list VDD 0.5 $supply_voltage VSS 1.0 0.0] {
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set centres [lsort -real -unique $centres]
    set handle [open $build_dir/bumps_$net.csv w]
    set points {}
    for {set x [expr {$start * $bump_pitch}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        set nearest [lindex [lsort -real -index 1 [lmap centre $centres { list $centre [expr {abs($centre - $x)}] }]] 0 0]
        for {set y [expr {$start * $bump_pitch}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            puts $handle [format "%.3f, %.3f, %.1f, %.3f" $nearest $y $bump_size $voltage]
            lappend points [format {["M9", %.3f, %.3f]} $nearest $y]
        }
    }
    close $handle
    puts "pdn: sources.$net = \[[join $points {, }]\]"
}

save_stage $build_dir 2_pdn
