# ----------------------------------------------------------------------------
# layout.tcl : router hook for the layout stages
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- hold repair
# laypnr's hold repair also pads ends that meet the margin, unless it is told
# -hold_missed_only.
proc repair_hold {margin padding} {
    if {$padding} {
        repair_timing -hold -hold_margin $margin
    } else {
        repair_timing -hold -hold_margin $margin -hold_missed_only
    }
}
