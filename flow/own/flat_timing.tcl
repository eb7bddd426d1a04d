source flow/own/own.tcl

# ONE CORNER AND MODE
# The whole hierarchy is timed flat under the top's SDC. Paths through the
# partitions' pins are reported apart, since only this session sees both
# ends of them.
if {[info exists ::env(CORNER)]} {
    source flow/own/load.tcl
    set_propagated_clock [all_clocks]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1

    set boundary [get_pins -filter "direction != input || name != clk" u_partition*/*]
    set words [list setup [worst_slack -max] hold [worst_slack -min]]
    foreach {check delay} {boundary_setup max boundary_hold min} {
        set path [find_timing_paths -path_delay $delay -through $boundary]
        if {![llength $path]} {
            error "no constrained path through the partitions' pins"
        }
        # A later search frees the path, so its slack is read first.
        lappend words $check [get_property $path slack]
        report_checks -path_delay $delay -through $boundary -format full_clock_expanded -digits 1
    }
    puts "RESULT $words"
    exit
}

# EVERY CORNER AND MODE
set results [sessions flat-timing [info script] {ss ff tt} {func shift}]
set worst {setup {1e9 -} hold {1e9 -} boundary_setup {1e9 -} boundary_hold {1e9 -}}
dict for {session found} $results {
    puts "[join $session { }]: $found"
    dict for {check slack} $found {
        if {$slack < [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $slack [join $session { }]]
        }
    }
}
set passed [expr {[lindex [dict get $worst setup] 0] >= 0 && [lindex [dict get $worst hold] 0] >= 0}]
verdict flat-timing $passed [format "setup %.1f ps (%s), hold %.1f ps (%s), across the partition pins %.1f and %.1f ps (0 ps)" \
    {*}[dict get $worst setup] {*}[dict get $worst hold] [lindex [dict get $worst boundary_setup] 0] \
    [lindex [dict get $worst boundary_hold] 0]]
