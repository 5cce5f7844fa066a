# ============================================================================
# setup.tcl : control top kit, libraries, layers and stage settings
# ============================================================================

set design    isobar_dpa
set flow_dir  [file dirname [file normalize [info script]]]
set root_dir  [file dirname [file dirname $flow_dir]]
set build_dir $::env(TOP_BUILD)

foreach library [glob $root_dir/flow/lib/*.tcl] {
    source $library
}
source $flow_dir/pin_hold.tcl

# ----------------------------------------------------------------------------
# Kit, tile views and libraries
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lef_files [list \
    $platform_dir/lef/asap7_tech_1x_201209.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $::env(TOP_TILE_LEF)]
set liberty_files [concat $::env(TOP_LIBERTY) [list $::env(TOP_TILE_LIB)]]

# Corners of the stages from the clock tree on, each with the tile's view
set corner_liberty [dict create \
    slow $::env(TOP_SLOW_LIBERTY) \
    fast $::env(TOP_FAST_LIBERTY)]
set typical_liberty $::env(TOP_TYPICAL_LIBERTY)
set netlist       $::env(TOP_NETLIST)
set sdc_func      $root_dir/constraints/isobar_dpa.func.sdc
set sdc_shift     $root_dir/constraints/isobar_dpa.shift.sdc

# Cells that repair and the tree may not use, as in synthesis
set dont_use_cells {
    DFFHQx4_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# M8 and M9 carry only the supply grid
set signal_layers    M2-M7
set clock_layers     M4-M7
set top_signal_layer M7

# Routing tracks: layer, x offset, x pitch, y offset, y pitch (um). M2 has
# seven tracks in each cell row, clear of the rails.
set track_table {
    M1 0.009 0.036 0.009 0.036
    M2 0.009 0.036 0.045 0.270
    M2 0.009 0.036 0.081 0.270
    M2 0.009 0.036 0.117 0.270
    M2 0.009 0.036 0.153 0.270
    M2 0.009 0.036 0.189 0.270
    M2 0.009 0.036 0.225 0.270
    M2 0.009 0.036 0.270 0.270
    M3 0.009 0.036 0.009 0.036
    M4 0.009 0.036 0.012 0.048
    M5 0.012 0.048 0.012 0.048
    M6 0.012 0.048 0.016 0.064
    M7 0.016 0.064 0.016 0.064
    M8 0.116 0.080 0.116 0.080
    M9 0.116 0.080 0.116 0.080
}

# Resistance in kohm/um and capacitance in fF/um
set layer_rc {
    M1 {0.0704 0.0001}
    M2 {0.0462 0.1845}
    M3 {0.0363 0.1540}
    M4 {0.0203 0.1894}
    M5 {0.0193 0.1716}
    M6 {0.0119 0.1761}
    M7 {0.0125 0.1470}
}

# The kit's estimates give M8 and M9 no resistance, which stops the drop
# analysis: they take the extraction rules' values (kohm/um). Vias in kohm
# a cut.
set supply_layer_resistance {
    M8 0.0084
    M9 0.0089
}
set via_resistance {
    V1 0.0172
    V2 0.0172
    V3 0.0172
    V4 0.0118
    V5 0.0118
    V6 0.0082
    V7 0.0082
    V8 0.0063
}
set signal_wire_rc {0.0323 0.1733}

# Clock wires are estimated as M7: the trees' long branches are routed on
# M6 and M7, and with the platform's 51 ohm/um, or even M5's values, they
# came out up to 50 ps slower than on their global routes
set clock_wire_rc  {0.0125 0.1470}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site         asap7sc7p5t
set row_height   0.270
set site_width   0.054
set aspect_ratio 1.1
set core_margin  1.080

# Tile grid of 4 x 4 with row 0 at the north, and channels between tiles
set tile_master    dpa_tile
set grid_rows      4
set grid_columns   4
set tile_channel   8.0
set channel_limit  10.0
set tile_halo      1.080

# Margins are sized for the top's cells at this utilization, once the flops
# are scan flops and repair and the tree have added their share
set margin_utilization 55
set repair_allowance   1.20

# The east margin keeps some cells' width beside the buffers of its ports,
# however small the drain and register file come out
set east_margin_least 6.0

# Cells of each margin, by the instance names of the RTL's modules
set west_modules  {u_fifo_a*}
set east_modules  {u_drain* u_axi_regs*}

set west_pin_layer  M4
set south_pin_layer M5
set east_pin_layer  M4
set pin_clearance   0.096

set tap_master   TAPCELL_ASAP7_75t_L
set tap_distance 25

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
# Power grid
# ----------------------------------------------------------------------------

# M5 strap pairs in the top's cell area, at a pitch that puts at least one
# pair into every channel between tiles
set cell_strap_width   0.120
set cell_strap_spacing 0.072
set cell_strap_pitch   5.400
set cell_strap_offset  2.700

# M8 and M9 strap pairs over the whole die, VDD half a pitch from VSS
set mesh_strap_width 1.600
set mesh_strap_pitch 6.000
set mesh_offset      1.700

# Via cut pitches that the kit's rules need above M5
set cut_pitch_m5_m8 0.078
set cut_pitch_m8_m9 0.114

# The chip's bumps land on the M9 straps at this pitch for each rail, the
# VSS bumps half a pitch from the VDD bumps in x and y
set bump_pitch     50.0
set bump_size      16.0
set supply_voltage 0.63

# Cuts of each M5 to M8 stack along the M5 strap: three keep its M6 and M7
# landings under 0.3 um, which the A rows on M6 pass beside
set stack_cuts 3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.62
set scan_chains   16
set scan_band     2.160
set lockup_master DLLx1_ASAP7_75t_L

# South-east corner of the east margin {x0 y0 x1 y1} (um), where the
# register file, the drain, their hold cells and the result repeaters met at
# 61% cell density against 9% in the rest of the margin (release 1.1).
# Global placement keeps it to this density, and no spare cell goes there.
set crowded_corner {276.750 1.080 294.732 21.060}
set corner_density 40

# Drain rows of the southern tile rows, each in a band of its own beside
# the tile row whose results it loads, by tile row and instance name
set drain_row_bands {
    3 {^u_drain\.last_row}
    2 {^u_drain\.row\\?\[2\\?\]}
}

# Power of one tile in W for the drop estimate, until the tile's own power
# figure is known
set tile_power_estimate 0.006

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The top's registers get trees from the tree builder; the tiles' clock
# pins get a tree of their own, paired first along each row's channel, then
# up the column channel, with a trunk from the clock pin
set clock_buffers {
    BUFx4_ASAP7_75t_L
    BUFx8_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L
}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_max_skew      40
set clock_max_sink_slew 60

# The register trees get no wide-wire rule, so that the balance, which reads
# global routes, and the router see the same wires
set clock_ndr           none
set tile_tree_levels    {x x y y}
set tile_tree_buffer    BUFx12f_ASAP7_75t_L
set trunk_buffer        BUFx16f_ASAP7_75t_L
set delay_buffer        BUFx4_ASAP7_75t_L
set chain_end_buffer    BUFx12f_ASAP7_75t_L

# A clock gate whose registers come later than the mean by more than this
# (ps) takes its clock from one tree level higher, for at most this many rounds
set gate_late_limit   15
set gate_hoist_rounds 3

# A flop on the ungated tree later than the mean by more than this (ps) is
# moved up a level too, in at most so many rounds: sign-off holds the port
# registers within 47.6 ps of the mean, and read them 3 ps later than the
# flow (R50)
set register_late_limit  30
set register_hoist_rounds 2

# A flop that would lie farther than this (um) from its new driver, alone
# on its buffer, moves up with the buffer
set register_reach 60

# A gate whose registers come earlier than the mean by more than the limit
# after the last round gets delay buffers, each worth about this much (ps)
set gate_delay_per_buffer 30

# The stall, the core reset and the control word reach every tile from
# their flops at the centre by trees that follow the tile clock tree. A cell
# beside each flop drives the tree, an inverter where the flop's output is
# inverted.
set broadcast_pins      {stall rst ctl[0] ctl[1] ctl[2] ctl[3] ctl[4] ctl[5] ctl[6]}
set broadcast_buffer    BUFx12f_ASAP7_75t_L
set broadcast_inverter  INVx8_ASAP7_75t_L

# Repeaters of the operand and result chains, one a tile crossed
set data_buffer   BUFx4_ASAP7_75t_L
set data_inverter INVx4_ASAP7_75t_L

# Copy of a clock gate beside the broadcast registers, sized for them, since
# the trees are kept from repair
set broadcast_clock_gate ICGx4_ASAP7_75t_L

# Repair behind the tree. Every operand input needs hold delay against the
# mean clock arrival with 5% derates on both sides, so hold repair may add
# more buffers than its default share.
set setup_margin       10
set hold_margin        4
set hold_buffer_share  40

# The kit's hold cells, barred with the other weak cells, serve hold repair
# alone. Rounds with both corners loaded time setup at SS and may take all
# four sizes; the round at the fast corner alone takes only the smallest,
# whose 28 ps at SS a path with setup to spare can give (specification,
# section 11.4).
set hold_cells {
    HB1xp67_ASAP7_75t_L
    HB2xp67_ASAP7_75t_L
    HB3xp67_ASAP7_75t_L
    HB4xp67_ASAP7_75t_L
}
set fast_hold_cells {
    HB1xp67_ASAP7_75t_L
}

# Each operand input bit gets its hold delay once, behind its port buffer and
# ahead of its four FIFO entries, before hold repair (specification, section
# 11.2). The target is the fast round's 12 ps and 4 ps for the routed top,
# which read these bits up to 5 ps worse than the placed one (release 1.1).
set port_hold_target 16

# Delay of each hold cell at FF with the early derate, on its faster edge
# (ps): driving the four entries, less what the port buffer then saves, and
# driving another hold cell
set port_hold_loaded_delays {
    HB1xp67_ASAP7_75t_L 17
    HB2xp67_ASAP7_75t_L 23
    HB3xp67_ASAP7_75t_L 30
    HB4xp67_ASAP7_75t_L 37
}
set port_hold_light_delays {
    HB1xp67_ASAP7_75t_L 12
    HB2xp67_ASAP7_75t_L 17
    HB3xp67_ASAP7_75t_L 23
    HB4xp67_ASAP7_75t_L 30
}

# Hold delay ahead of the first stage of each operand chain, for the least
# tile pin behind it (specification, section 11.2). Sign-off must see these
# pins between +6 and +15 ps at FF, and it read them 4 to 7 ps below the
# flow's fast round (R47c), so the flow aims at 14 to 17 ps and later rounds
# leave the pins alone. A chain that routing takes below 13 ps gets one more
# cell: sign-off read the least pin 6.3 ps below the flow's 11.9 ps when the
# floor was 12 (R64), and a chain above the window with cells to spare loses
# some (the FIFO clocks' alignment makes issue registers later).
set pin_hold_cells {
    BUFx2_ASAP7_75t_L
    HB1xp67_ASAP7_75t_L
    HB2xp67_ASAP7_75t_L
    HB3xp67_ASAP7_75t_L
    HB4xp67_ASAP7_75t_L
}
set pin_hold_target 14
set pin_hold_window 3
set pin_hold_floor  13

# Delay of each cell at FF with the early derate (ps): driving the first
# stage, and driving another cell (R41, R47c)
set pin_hold_loaded_delays {
    BUFx2_ASAP7_75t_L    4.5
    HB1xp67_ASAP7_75t_L  9.5
    HB2xp67_ASAP7_75t_L 16
    HB3xp67_ASAP7_75t_L 23
    HB4xp67_ASAP7_75t_L 31
}
set pin_hold_light_delays {
    BUFx2_ASAP7_75t_L    9
    HB1xp67_ASAP7_75t_L  9.5
    HB2xp67_ASAP7_75t_L 15.5
    HB3xp67_ASAP7_75t_L 22.5
    HB4xp67_ASAP7_75t_L 30
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set extraction_rules   $platform_dir/rcx_patterns.rules
set route_setup_margin 5
set route_hold_margin  2

# ECO round on extracted wires: hold margin (its setup aim follows the slow
# check below)
set eco_hold_margin  2

# Hold round at the fast corner alone, as sign-off times it: the sign-off
# bound of 5.2 ps, the 3.6 ps that the session's mean clock arrival reads
# the operand inputs better than sign-off (specification, section 11.4),
# and a guard of 3.2 ps
set fast_hold_margin 12

# FIFO clocks on the routed top at the fast corner: a group of a FIFO's
# registers (issue register, each entry, read pointer) that comes more than
# the tolerance (ps) before the FIFO's latest group gets up to so many delay
# cells, each of the size that lands nearest (the own FIFO skew check
# allows 8 ps)
set fifo_clock_cells {
    BUFx2_ASAP7_75t_L
    BUFx3_ASAP7_75t_L
    BUFx4_ASAP7_75t_L
}
set fifo_clock_tolerance 3
set fifo_clock_most      6

# Least setup slack at SS alone after the round: the sign-off bound of
# 10 ps, the largest optimistic setup offset over all endpoints of 19.4 ps,
# which long wires bring to any path, and a guard of 1.6 ps
set slow_setup_floor 31

# The ECO round, whose constraints are read after its wires as sign-off
# reads them, brings setup at SS to the floor and a guard: the FIFO clocks'
# alignment in the hold round after it takes the mean clock arrival, and
# with it the port budgets, 4.5 ps later at SS (R64)
set eco_setup_floor [expr {$slow_setup_floor + 8}]

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# Fill of each Vt flavour, since a gap takes the implant of its neighbours
# (the taps are LVT)
set fill_cells {
    DECAPx*_ASAP7_75t_L
    FILLER*_ASAP7_75t_L
}
set physical_cells {
    DECAP*_ASAP7_75t_*
    FILLER*_ASAP7_75t_*
    TAPCELL*_ASAP7_75t_*
}
