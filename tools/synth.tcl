# ============================================================================
# synth.tcl : synthesis of one level to kit cells
# ============================================================================

set top     $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_liberty {*}$::env(SYNTH_LIBERTY)

# DFFHQx4 has no scan twin, and the scan flops, asynchronous flops and weak
# cells are kept out; scan flops are swapped in by the layout flow.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers pair by name with the source for the RTL and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Inferred clock gates; the instantiated root gates stay as written
set_clock_gating -cells ICGx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $reports/stages
write_netlist $netlist
write_hints $reports/hints

# Reports
report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/timing.rpt

# SLVT share of the cells, against the specification's 28%
set handle [open $netlist r]
set text [read $handle]
close $handle
set cells [regexp -all {\m\w+_ASAP7_75t_(L|SL|R|SRAM)\s} $text]
set slvt  [regexp -all {\m\w+_ASAP7_75t_SL\s} $text]
set handle [open $reports/vt.rpt w]
puts $handle [format "cells %d  SLVT %d  share %.1f%%" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
close $handle
