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
check_placement -verbose

estimate_parasitics -placement
save_stage $build_dir 2_place
report_stage $build_dir 2_place
