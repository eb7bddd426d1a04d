source flow/cancrinite_bf/stages.tcl

# CLOCK GROUPS
# The clock arrival at SS of every register and SRAM clock pin below each group's gate or buffer, taken as sign-off's
# port budgets take it, midway between early and late, from the final database and its extraction.
open_top_stage $::env(DB) {ss}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set block [ord::get_db_block]

proc sinks_below {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [expr {[$inst findITerm Y] ne "NULL" ? [$inst findITerm Y] : [$inst findITerm GCLK]}]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

foreach {group start} {free clock_free_gate ingress u_ingress_gate.u_icg crossbar u_crossbar_gate.u_icg
                       collector u_collector_gate.u_icg egress u_egress_gate.u_icg store clock_store_tap} {
    set inst [$block findInst $start]
    if {$inst eq "NULL"} {
        error "clock group $group: no cell $start"
    }
    set output [expr {[$inst findITerm Y] ne "NULL" ? [$inst findITerm Y] : [$inst findITerm GCLK]}]
    set arrivals {}
    foreach iterm [sinks_below [$output getNet]] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![get_property $pin is_register_clock] && ![[[$iterm getInst] getMaster] isBlock]} continue
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict size $arrival]} {
            error "clock group $group: no arrival at [get_full_name $pin]"
        }
        lappend arrivals [sta::time_sta_ui [dict get $arrival [lindex [dict keys $arrival] 0] ss]]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "group %-10s %5d clock pins, mean %.1f ps, earliest %.1f ps, latest %.1f ps at SS" $group \
        [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
