# ----------------------------------------------------------------------------
# patch.tcl : new and changed logic tied to the start's nets
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 7_0_start
write_start_cells
read_start_cells
set block [ord::get_db_block]
set db    [ord::get_db]

# Names from the netlist take the database's escapes for brackets.
proc db_name {name} {
    if {[string first "\\\[" $name] >= 0} { return $name }
    string map {\[ \\\[ \] \\\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [db_name $name]] }
    if {$inst eq "NULL"} { error "patch: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [db_name $name]] }
    if {$net eq "NULL"} { error "patch: no net $name" }
    return $net
}

# ---------------------------------------------------------------- edits
# The edit list comes from comparing the released and patched syntheses
# (scripts/eco_patch.py). New cells stay unplaced until the next stages.
set stream [open $env(EDITS)]
set edits [split [string trim [read $stream]] "\n"]
close $stream

set counts [dict create inst 0 net 0 connect 0 clock 0]
set clock_pins {}
set released {}
foreach edit $edits {
    set fields [split $edit "\t"]
    set kind [lindex $fields 0]
    dict incr counts $kind
    switch $kind {
        inst {
            lassign $fields kind name master
            odb::dbInst_create $block [$db findMaster $master] [db_name $name]
        }
        net {
            odb::dbNet_create $block [db_name [lindex $fields 1]]
        }
        connect {
            lassign $fields kind name pin net
            set iterm [[find_inst $name] findITerm $pin]
            if {$iterm eq "NULL"} { error "patch: no pin $pin on $name" }
            if {[$iterm getNet] ne "NULL"} { lappend released [[$iterm getNet] getName] }
            connect_pin_to $iterm [find_net $net]
        }
        clock {
            lassign $fields kind name pin source
            lappend clock_pins "$name/$pin"
        }
        default {
            error "patch: unknown edit $edit"
        }
    }
}
# The new gate's output is a clock net from here on.
foreach inst [$block getInsts] {
    if {[is_start $inst] || ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    [[$inst findITerm GCLK] getNet] setSigType CLOCK
}

puts "patch: [dict get $counts inst] cells, [dict get $counts net] nets, [dict get $counts connect] connections,\
    [dict get $counts clock] clock pins left to the clock stage"

# ---------------------------------------------------------------- dead logic
# Gates whose outputs drive nothing any more go, with the antenna diodes on
# those nets, until none is left. Registers, gates of the clock, blocks and
# physical cells stay.
proc is_sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $inst]} { return 0 }
    if {[regexp {^sg13g2_(s?df|dl|s?lgcp|antenna|tie)} [$master getName]]} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} { return 0 }
    }
    return [expr {$outputs > 0}]
}

# The search starts at the nets that lost a pin and follows the inputs of
# each gate removed, so that no gate that the start left idle goes.
set removed {}
set diodes 0
set candidates {}
foreach name [lsort -unique $released] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver ne ""} { lappend candidates [[$driver getInst] getName] }
}
while {[llength $candidates]} {
    set next {}
    foreach name [lsort -unique $candidates] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![is_sweepable $inst]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend nets [$net getName]
            if {[$iterm isInputSignal]} {
                set driver [net_driver $net]
                if {$driver ne ""} { lappend next [[$driver getInst] getName] }
            } elseif {[$iterm isOutputSignal]} {
                foreach other [$net getITerms] {
                    if {[[[$other getInst] getMaster] getName] eq $diode_master} {
                        lappend removed "[[$other getInst] getName] $diode_master"
                        odb::dbInst_destroy [$other getInst]
                        incr diodes
                    }
                }
            }
        }
        lappend removed "$name [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        foreach net_name $nets {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} continue
            touch_net $net
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
    }
    set candidates $next
}
puts "patch: [expr {[llength $removed] - $diodes}] dead gates and $diodes antenna diodes removed"

set stream [open $reports/7_1_patch.removed w]
puts $stream [join [lsort $removed] "\n"]
close $stream
set stream [open $reports/7_1_patch.clocks w]
puts $stream [join $clock_pins "\n"]
close $stream

save_stage 7_1_patch
report_new_cells 7_1_patch
