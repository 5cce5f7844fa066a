# ============================================================================
# design.tcl : reading the kit, the netlist and the wire values
# ============================================================================

# Read technology and cell LEF, then Liberty
proc read_kit {lef_files liberty_files} {
    foreach lef $lef_files {
        read_lef $lef
    }
    foreach liberty $liberty_files {
        read_liberty $liberty
    }
}

# Read technology and cell LEF, then Liberty for each named corner
proc read_kit_corners {lef_files corner_liberty} {
    define_corners {*}[dict keys $corner_liberty]
    foreach lef $lef_files {
        read_lef $lef
    }
    dict for {corner liberty_files} $corner_liberty {
        foreach liberty $liberty_files {
            read_liberty -corner $corner $liberty
        }
    }
}

# Read and link a netlist
proc read_netlist {netlist top} {
    read_verilog $netlist
    link_design $top
}

# Wire values for estimates: per layer, then signal and clock wires
proc apply_wire_rc {layer_rc signal_rc clock_rc} {
    dict for {layer values} $layer_rc {
        lassign $values resistance capacitance
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    lassign $signal_rc resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
    lassign $clock_rc resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}

# The kit's via resistances, in kohm a cut, which the technology LEF leaves
# out and sign-off's extraction counts
proc apply_via_resistance {via_resistance} {
    dict for {via resistance} $via_resistance {
        set_layer_rc -via $via -resistance $resistance
    }
}
