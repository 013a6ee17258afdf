# ----------------------------------------------------------------------------
# net_layers.tcl : router hook for layer ranges of single nets
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- net layers
# laypnr keeps named nets to a range of layers by set_net_routing, in the
# global and the detailed route, and can match their lengths.
proc keep_net_layers {nets layers {match ""}} {
    if {![llength $nets]} { error "keep_net_layers: no nets" }
    if {$match eq ""} {
        set_net_routing -layers $layers $nets
    } else {
        set_net_routing -layers $layers -match_length $match $nets
    }
}
