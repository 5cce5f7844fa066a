# ============================================================================
# export.tcl : netlist and parasitics of one level's stage
# ============================================================================

source $::env(CHECK_SETUP)

set stage_db $::env(CHECK_DB)

read_kit {} $::env(CHECK_LIBERTY)
read_db $stage_db
read_sdc $::env(CHECK_SDC)

# The scan enable's tree is held by case analysis here, and needs its
# parasitics in the shift mode
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# A net named after a port that it does not hold would be read back as the
# port's net, in the netlist and in the parasitics alike, so it is renamed
# before both are written
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        $net rename [regsub -all {[^A-Za-z0-9_]} $name _]inner
    }
}

# Fill, decaps and taps carry no logic
write_verilog -remove_cells {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_* TAPCELL*_ASAP7_75t_*} $::env(CHECK_NETLIST)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A routed stage is extracted, with the kit's via resistances (kohm a cut) as
# sign-off takes them, since the technology LEF leaves them out; an earlier
# stage gets the flow's own estimate from the placement
set via_resistance {
    V1 0.0172  V2 0.0172  V3 0.0172  V4 0.0118
    V5 0.0118  V6 0.0082  V7 0.0082  V8 0.0063
}
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set parasitics "extracted parasitics of the routed wires"
    dict for {via resistance} $via_resistance {
        set_layer_rc -via $via -resistance $resistance
    }
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(CHECK_SPEF)
} else {
    set parasitics "parasitics estimated from the placement"
    set_propagated_clock [all_clocks]
    apply_wire_rc $layer_rc $signal_wire_rc $clock_wire_rc
    estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
}

# What the netlist and parasitics rest on, for the checks' reports
set handle [open $::env(CHECK_DATA) w]
puts $handle "[$block getName]: $stage_db, $parasitics"
close $handle
