# ----------------------------------------------------------------------------
# tree.tcl : clock tree walk from a register upward
# ----------------------------------------------------------------------------

# A tree cell is a clock buffer or a clock gate, entered at A or CLK. A level
# can end the walk below its trunk by naming its top cells in
# tree_root_pattern.
proc tree_input {inst} {
    global tree_root_pattern
    if {[info exists tree_root_pattern] && [string match $tree_root_pattern [$inst getName]]} { return "" }
    set master [[$inst getMaster] getName]
    if {[string match *gcp* $master]} { return [$inst findITerm CLK] }
    if {[string match sg13g2_buf_* $master]} { return [$inst findITerm A] }
    return ""
}

proc tree_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
}
