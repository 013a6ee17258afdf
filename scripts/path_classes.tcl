# ----------------------------------------------------------------------------
# path_classes.tcl : failing setup paths of a stage, grouped by class
# ----------------------------------------------------------------------------

source $env(FLOW_DIR)/$env(DESIGN)/setup.tcl
source $env(FLOW_DIR)/common/route.tcl

set stage $env(STAGE)
set limit [expr {[info exists env(SLACK_LIMIT)] ? $env(SLACK_LIMIT) : 0.0}]
load_stage $stage
if {[info exists env(SPEF_STAGE)]} {
    read_corner_spefs $env(SPEF_STAGE)
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------- groups
# A register's group is its instance path without bit and array indices,
# a port's group its name without the index.
proc pin_group {pin} {
    if {[get_property $pin is_port]} {
        set name [get_full_name $pin]
        return "port [regsub {\[[0-9]+\]$} $name {}]"
    }
    set name [get_full_name [get_property $pin instance]]
    regsub {\$_[A-Z0-9_]+$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    return $name
}

# Setup at the slow corner alone, with both corners loaded as the flow does
set scene [expr {[llength $corners] > 1 ? {-corner slow} : {}}]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $limit -sort_by_slack {*}$scene]
set classes [dict create]
foreach path $paths {
    set start [pin_group [get_property $path startpoint]]
    set end   [pin_group [get_property $path endpoint]]
    set slack [get_property $path slack]
    set key [list $start $end]
    if {![dict exists $classes $key]} {
        set depth 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { incr depth }
        }
        dict set classes $key [list $slack 0 $depth]
    }
    lassign [dict get $classes $key] worst count depth
    dict set classes $key [list $worst [incr count] $depth]
}

# ---------------------------------------------------------------- table
puts [format "%-48s %-48s %8s %6s %6s" start end slack ends cells]
dict for {key value} $classes {
    lassign $key start end
    lassign $value worst count depth
    puts [format "%-48s %-48s %8.3f %6d %6d" $start $end $worst $count $depth]
}
puts "classes [dict size $classes] endpoints [llength $paths] limit $limit"
