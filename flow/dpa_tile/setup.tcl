# ============================================================================
# setup.tcl : tile kit, libraries, layers and stage settings
# ============================================================================

set design    dpa_tile
set flow_dir  [file dirname [file normalize [info script]]]
set root_dir  [file dirname [file dirname $flow_dir]]
set build_dir $::env(TILE_BUILD)

foreach library [glob $root_dir/flow/lib/*.tcl] {
    source $library
}

# ----------------------------------------------------------------------------
# Kit and libraries
# ----------------------------------------------------------------------------

set platform_dir  $::env(PLATFORM_DIR)
set lef_files [list \
    $platform_dir/lef/asap7_tech_1x_201209.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set liberty_files $::env(TILE_LIBERTY)

# Corners of the stages from the clock tree on
set corner_liberty [dict create \
    slow $::env(TILE_SLOW_LIBERTY) \
    fast $::env(TILE_FAST_LIBERTY)]
set netlist       $::env(TILE_NETLIST)
set sdc_func      $root_dir/constraints/dpa_tile.func.sdc

# Cells that repair and the tree may not use, as in synthesis; clock gates
# stay LVT, as the tree's own cells do
set dont_use_cells {
    DFFHQx4_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    ICG*_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers    M2-M5
set clock_layers     M2-M5
set top_signal_layer M5

# Resistance in kohm/um and capacitance in fF/um
set layer_rc {
    M2 {0.0462 0.1845}
    M3 {0.0363 0.1540}
    M4 {0.0203 0.1894}
    M5 {0.0193 0.1716}
}
set signal_wire_rc {0.0323 0.1733}

# Clock wires are estimated as M5, on which the tree's long nets are routed;
# the platform's 51 ohm/um is over twice that and overbuilds the tree.
set clock_wire_rc  {0.0193 0.1716}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site          asap7sc7p5t
set row_height    0.270
set site_width    0.054
set utilization   68
set aspect_ratio  1.1
set core_margin   1.080

set west_pin_layer  M4
set south_pin_layer M5
set east_pin_layer  M4
set control_pins    {clk rst stall ctl[*] scan_en scan_in[*] scan_out[*]}
set control_pitch   0.192
set pin_clearance   0.096

set tap_master   TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid: one VDD and VSS strap pair on M5 every 10.8 um takes 4% of the
# M5 tracks that b_data routes on, and leaves no rail over 5.4 um from a strap
set strap_width   0.120
set strap_spacing 0.072
set strap_pitch   10.800
set strap_offset  5.400

# Scan twins of the flops that synthesis uses
set scan_twins {
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.74
set stall_inverter   INVx2_ASAP7_75t_L
set test_enable_gate OR2x2_ASAP7_75t_L
set scan_chains   4
set scan_band     2.160

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set clock_buffers {
    BUFx4_ASAP7_75t_L
    BUFx8_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L
}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew    15
set clock_ndr         root_only
set setup_margin      10
set hold_margin       4

# The kit's hold cells, barred with the other weak cells, serve hold repair
# alone. Every tile round times setup at the slow corner too, so all four
# sizes may serve (specification, section 11.4).
set hold_cells {
    HB1xp67_ASAP7_75t_L
    HB2xp67_ASAP7_75t_L
    HB3xp67_ASAP7_75t_L
    HB4xp67_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment 0.25
set extraction_rules $platform_dir/rcx_patterns.rules

# The kit's via resistances in kohm a cut, as sign-off extracts them
set via_resistance {
    V1 0.0172
    V2 0.0172
    V3 0.0172
    V4 0.0118
    V5 0.0118
}

# ECO round on extracted wires, with both corners loaded, so that hold cells
# are timed at SS. Each margin is the sign-off bound (setup 10 ps at SS, hold
# 7.3 ps at FF) plus the flow's largest optimism against sign-off (0.4 and
# 2.7 ps, specification, section 11.4) plus a guard of 1.6 and 1.0 ps.
set eco_setup_margin 12
set eco_hold_margin  11

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# Fill of each Vt flavour, since a gap takes the implant of its neighbours
set fill_cells {
    DECAPx*_ASAP7_75t_L
    FILLER*_ASAP7_75t_L
    DECAPx*_ASAP7_75t_R
    FILLER*_ASAP7_75t_R
    DECAPx*_ASAP7_75t_SL
    FILLER*_ASAP7_75t_SL
}
set physical_cells {
    DECAP*_ASAP7_75t_*
    FILLER*_ASAP7_75t_*
    TAPCELL*_ASAP7_75t_*
}
