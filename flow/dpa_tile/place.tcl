# ============================================================================
# place.tcl : tile global placement, scan stitching, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_kit $lef_files $liberty_files
restore_stage $build_dir 1_floorplan [list $sdc_func]
apply_wire_rc $layer_rc $signal_wire_rc $clock_wire_rc
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains $scan_chains $scan_band scan_in scan_out
save_stage $build_dir 2_1_global

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port meets a buffer, so that the top sees one known load
# and drive at each pin
buffer_ports -inputs -outputs

# The stall reaches the root gates' enable with most of the cycle spent
# outside the tile, and the enable's NAND2 (!stall | tile_reset) behind a port
# buffer costs more than the path has. The reset term moves to the gates' test
# enable, which the gate ORs with the enable ahead of its latch, so the clock
# enable stays !stall | tile_reset | scan_en and the stall passes only the
# port's cell, made an inverter.
set db    [ord::get_db]
set block [ord::get_db_block]
set stall_cell [[lindex [[[$block findBTerm stall] getNet] getITerms] 0] getInst]
$stall_cell swapMaster [$db findMaster $stall_inverter]
set stall_low [[$stall_cell findITerm Y] getNet]

foreach load [$stall_low getITerms] {
    if {[$load isOutputSignal]} {
        continue
    }
    set gate [$load getInst]
    if {![string match NAND2* [[$gate getMaster] getName]]} {
        error "place: the stall port's cell drives [[$gate getMaster] getName], not the enable's NAND2"
    }
    set other     [expr {[[$load getMTerm] getName] eq "A" ? "B" : "A"}]
    set reset_low [[$gate findITerm $other] getNet]
    set enable    [[$gate findITerm Y] getNet]
    set root_gates {}
    foreach pin [$enable getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        if {[[$pin getMTerm] getName] ne "ENA"} {
            error "place: the stall enable also drives [[$pin getInst] getName]"
        }
        lappend root_gates [$pin getInst]
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $enable

    lassign [[lindex $root_gates 0] getLocation] x y
    set test_low   [[[lindex $root_gates 0] findITerm SE] getNet]
    set reset_high [odb::dbNet_create $block root_gate_reset]
    set test_high  [odb::dbNet_create $block root_gate_test_enable]
    set inverter   [odb::dbInst_create $block [$db findMaster $stall_inverter] root_gate_reset_inverter]
    set test_gate  [odb::dbInst_create $block [$db findMaster $test_enable_gate] root_gate_test_enable_gate]
    [$inverter findITerm A] connect $reset_low
    [$inverter findITerm Y] connect $reset_high
    [$test_gate findITerm A] connect $reset_high
    [$test_gate findITerm B] connect $test_low
    [$test_gate findITerm Y] connect $test_high
    foreach cell [list $inverter $test_gate] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    foreach root_gate $root_gates {
        [$root_gate findITerm ENA] disconnect
        [$root_gate findITerm ENA] connect $stall_low
        [$root_gate findITerm SE] disconnect
        [$root_gate findITerm SE] connect $test_high
    }
    puts "place: [llength $root_gates] root gates take the stall through one inverter"
}
global_connect

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The scan enable is held by case analysis, which keeps it out of repair;
# it is freed here so that its thousands of loads get a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement

# Spare cells on free sites, beside the logic that they serve
insert_spares $spare_cells $spare_clusters_dpa_tile {} 0 $build_dir/reports/spares.plan.txt
check_placement -verbose

estimate_parasitics -placement
save_stage $build_dir 2_place
report_stage $build_dir 2_place
