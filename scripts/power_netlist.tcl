# ----------------------------------------------------------------------------
# power_netlist.tcl : clock tree and netlist of a signed-off level
# ----------------------------------------------------------------------------

set signoff $::env(SIGNOFF_DIR)
set out_file $::env(OUT)

foreach file [list $::env(STD_LIB) {*}[lsort [glob -nocomplain $signoff/power/macro*.lib]] \
                  $signoff/layout/final.odb $signoff/parasitics/typ_1p20V_25C.spef \
                  $signoff/activity/activity.tcl] {
    if {![file readable $file]} {
        puts stderr "Error: missing input $file"
        exit 1
    }
}

# ---------------------------------------------------------------- design
read_liberty $::env(STD_LIB)
foreach lib [lsort [glob $signoff/power/macro*.lib]] { read_liberty $lib }
read_db $signoff/layout/final.odb

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $signoff/parasitics/typ_1p20V_25C.spef] 1]
read_spef $signoff/parasitics/typ_1p20V_25C.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm

set block [ord::get_db_block]
set out [open $out_file w]
proc plain {name} { string map {\\ {}} $name }

proc pin_capacitance {master pin} {
    set cell [sta::find_liberty_cell $master]
    if {$cell eq "NULL" || $cell eq ""} { error "no Liberty cell $master" }
    set port [$cell find_liberty_port $pin]
    if {$port eq "NULL" || $port eq ""} { error "no Liberty pin $master/$pin" }
    get_property $port capacitance
}

# ---------------------------------------------------------------- clock network
# The tree is traced from the clock port through buffers, inverters and clock
# gates. Every other load on a traced net is a sink.
set pending {}
foreach port $::env(CLOCK_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        puts stderr "Error: no $port port in $signoff/layout/final.odb"
        exit 1
    }
    lappend pending [$bterm getNet]
}
array set clock_net {}

while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net_name [$net getName]
    if {[info exists clock_net($net_name)]} continue
    set clock_net($net_name) 1

    set driver port
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set driver [plain [$inst getName]]
            continue
        }
        if {![$iterm isInputSignal]} continue
        set capacitance [pin_capacitance $master $pin]
        lappend loads "[plain [$inst getName]]/$pin/$master/[format %.6g $capacitance]"
        if {[regexp {_(buf|inv|slgcp|dlygate)} $master] && $pin in {A CLK}} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }

    set sta_net [sta::find_net $net_name]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
        puts stderr "Error: clock net $net_name not found by the timer"
        exit 1
    }
    set wire [expr {[sta::Net_wire_capacitance $sta_net [sta::cmd_scene] max] * 1e12}]
    puts $out "clocknet\t[plain $net_name]\t$driver\t[format %.6g $wire]\t[join $loads { }]"
}

# ---------------------------------------------------------------- signal nets
foreach net [$block getNets] {
    if {[info exists clock_net([$net getName])]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver port } else { lappend loads port }
    }
    foreach iterm [$net getITerms] {
        set name "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} { set driver $name } elseif {[$iterm isInputSignal]} { lappend loads $name }
    }
    puts $out "net\t[plain [$net getName]]\t$driver\t[join $loads { }]"
}

# ---------------------------------------------------------------- clock-only power
# Every pin off the clock network is set to zero toggles with its own duty,
# so that a register keeps only the power of its clock pin.
namespace eval ::so {}
source $signoff/activity/activity.tcl
foreach pin [get_pins -hierarchical *] {
    set net [$pin net]
    if {$net eq "NULL" || [info exists clock_net([get_full_name $net])]} continue
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
    }
}
foreach port [get_ports *] {
    if {[get_full_name $port] in $::env(CLOCK_PORTS)} continue
    set name [get_full_name $port]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_input_port_activity $port 0 [lindex $::so::activity($name) 1]
    }
}
foreach inst [sta::network_leaf_instances] {
    puts $out "idle\t[plain [get_full_name $inst]]\t[join [sta::instance_power $inst [sta::cmd_scene]] \t]"
}

# ---------------------------------------------------------------- register activity
foreach name [array names ::so::activity *.Q] {
    puts $out "toggles\t[string range $name 0 end-2]\t[lindex $::so::activity($name) 0]"
}
close $out
puts "power_netlist: [array size clock_net] clock nets written to $out_file"
