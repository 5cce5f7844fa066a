# ============================================================================
# setup.tcl : metal-only change of the top, kit and folders
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] isobar_dpa setup.tcl]

set eco_dir  $::env(ECO_BUILD)
set base_def $::env(ECO_BASE_DEF)

# New connections stay on the lower layers, so that M5 to M9 and their vias
# keep the start layout
set eco_route_layers M3-M4
set eco_held_layers {M5 M6 M7 M8 M9}

proc read_kit_lefs {lef_files} {
    foreach lef $lef_files {
        read_lef $lef
    }
}
