# ============================================================================
# stage.tcl : saving and restoring flow stages
# ============================================================================

# Save a stage as database and DEF
proc save_stage {build_dir name} {
    write_db  $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Restore a stage and read its constraints
proc restore_stage {build_dir name sdc_files} {
    read_db $build_dir/$name.odb
    foreach sdc $sdc_files {
        read_sdc $sdc
    }
}
