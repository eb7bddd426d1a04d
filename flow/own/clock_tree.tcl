source flow/own/own.tcl

# ONE CORNER
# Insertion delay is the late arrival at a register's clock pin. The SRAMs
# are clocked a level early on purpose and are listed apart. At the top,
# the partitions' registers are listed by instance.
if {[info exists ::env(CORNER)]} {
    source flow/own/load.tcl
    set_propagated_clock [all_clocks]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[llength [all_registers -fall_clock $name -edge_triggered]]} {
            error "$name has falling-edge registers, which this script does not measure"
        }
        set groups {}
        foreach pin [all_registers -rise_clock $name -clock_pins -edge_triggered] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] in $kit(macros)} {
                set group SRAMs
            } elseif {![regexp {^([^/]+)/} [get_full_name $cell] -> group]} {
                set group registers
            }
            dict lappend groups $group [get_property $pin arrival_max_rise]
        }
        set all {}
        dict for {group times} $groups {
            set times [lsort -real $times]
            puts [format "%s %s %s: %d pins, mean %.1f ps, %.1f to %.1f ps" $corner $name $group [llength $times] \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end]]
            if {$group ne "SRAMs"} {
                lappend all {*}$times
            }
        }
        set all [lsort -real $all]
        set result($name) [list [expr {[lindex $all end] - [lindex $all 0]}] \
            [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
    }

    # Every pin that a clock reaches, trunk and leaf alike
    set worst 0.0
    set where ""
    foreach pin [get_pins -hierarchical *] {
        if {[llength [get_property $pin clocks]] && [get_property $pin slew_max] > $worst} {
            set worst [get_property $pin slew_max]
            set where [get_full_name $pin]
        }
    }
    puts [format "%s worst clock slew %.1f ps at %s" $corner $worst $where]
    puts "RESULT slew $worst skew [lindex $result(clk) 0] insertion [lindex $result(clk) 1]"
    exit
}

# EVERY CORNER
set corners {ss ff tt}
set results [sessions clock-tree [info script] $corners func]
set slew 0.0
foreach corner $corners {
    set found [dict get $results [list $corner func]]
    set slew [expr {max($slew, [dict get $found slew])}]
    lappend skews [format %.1f [dict get $found skew]]
    lappend insertions [format %.1f [dict get $found insertion]]
}
verdict clock-tree [expr {$slew <= 80.0}] [format "clock slew %.1f ps (at most 80 ps); clk register skew %s ps and insertion delay %s ps at %s" \
    $slew [join $skews /] [join $insertions /] [join $corners /]]
