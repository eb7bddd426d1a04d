source flow/own/own.tcl
source flow/own/load.tcl
set_propagated_clock [all_clocks]

# WINDOWS
# Standard-cell power is the total without the SRAMs. Each read_vcd
# annotates every traced pin again, so the second window replaces the first.
foreach window {load idle} {
    read_vcd -scope $::env(VCD_SCOPE) $::env([string toupper $window]_VCD)
    report_activity_annotation
    report_power -digits 6
    set groups [sta::design_power [sta::cmd_scene]]
    set power($window) [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]}]
}

set ratio [expr {100 * $power(idle) / $power(load)}]
verdict idle-power [expr {$ratio <= $::env(LIMIT)}] [format "idle %.3f mW over full load %.3f mW, %.2f%% (at most %s%%)" \
    [expr {1e3 * $power(idle)}] [expr {1e3 * $power(load)}] $ratio $::env(LIMIT)]
