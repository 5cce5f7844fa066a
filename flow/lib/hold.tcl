# ============================================================================
# hold.tcl : hold repair rounds with the kit's hold cells
# ============================================================================

# Hold repair that may use the given hold cells, which stay barred from every
# other repair. A round takes the one cell with the best delay per area, so
# a round in which setup is not timed at the slow corner gets only small ones.
proc repair_hold_with {hold_cells margin args} {
    if {[llength $hold_cells] > 0} {
        unset_dont_use $hold_cells
    }
    repair_timing -hold -hold_margin $margin {*}$args
    if {[llength $hold_cells] > 0} {
        set_dont_use $hold_cells
    }
}
