source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/modes.tcl

# CLOCK FIGURES
# Arrivals come from the procedures that the SDC takes its port budgets
# from, midway between early and late at each register.
proc clock_summary {} {
    lassign [::clock_arrival::measure [get_name [lindex [all_clocks] 0]]] name pins means
    set lines {}
    set macro_cells [::clock_arrival::macros]
    foreach corner [dict keys $means] {
        set times {}
        dict for {pin corners} $pins {
            lappend times [sta::time_sta_ui [dict get $corners $corner]]
        }
        set times [lsort -real $times]
        set srams {}
        foreach pin [sta::all_registers -clock_pins] {
            if {[[[$pin instance] cell] name] ni $macro_cells} continue
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {[dict exists $arrival $name $corner]} {
                lappend srams [sta::time_sta_ui [dict get $arrival $name $corner]]
            }
        }
        set line [format "%s insertion delay %.1f ps, registers %.1f to %.1f ps (spread %.1f ps)" $corner \
            [sta::time_sta_ui [dict get $means $corner]] [lindex $times 0] [lindex $times end] \
            [expr {[lindex $times end] - [lindex $times 0]}]]
        if {[llength $srams]} {
            append line [format ", SRAMs %.1f to %.1f ps" [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
        }
        lappend lines $line
    }

    set buffers 0
    set dummies 0
    set slew 0
    foreach net [sta::find_all_clk_nets] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] findITerm Y] ne "NULL"} {
            incr buffers
        }
        foreach iterm [$net getITerms] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
            set output [[$iterm getInst] findITerm Y]
            if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] eq "NULL"} {
                incr dummies
            }
        }
    }
    lappend lines [format "clock buffers %d and dummy loads %d, worst clock slew %.1f ps" $buffers $dummies $slew]
    return [join $lines \n]
}

# report_stage names the clocks ideal, which holds only before the tree
proc stage_summary {name} {
    global out
    report_stage $out/$name.rpt
    set handle [open $out/$name.summary]
    set text [string map {{ideal clocks} {propagated clocks}} [string trim [read $handle]]]
    close $handle
    set clocks [clock_summary]
    set shift [lsearch -all -inline [split [mode_summary] \n] {shift *}]
    set handle [open $out/$name.rpt a]
    puts $handle [join [concat $shift [list $clocks]] \n]
    close $handle
    write_summary $out/$name.rpt [join [concat [list $text] $shift [list $clocks]] \n]
}

# The shift constraints are read once the tree stands, since shift mode has nothing to add to the tree.
open_modes $out/4_placed.odb
read_mode_constraints func

source flow/$::env(BLOCK)/clock.tcl

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean clock arrival at the registers, so
# the SDC is read again once the tree stands. The timer can keep zero delays
# on the tree's latency balancing buffers until every delay is computed
# again, and repair would then mend skew that is not there.
set ::clock_tree_built 1
read_all_modes
estimate_parasitics -placement
sta::delays_invalid
stage_summary 5_cts_tree

# ELECTRICAL REPAIR
# The clock gates have moved, so their enables can be long nets now.
# scan_en is released as in placement.
set wire_limit [expr {[info exists design(max_wire_length)] ? [list -max_wire_length $design(max_wire_length)] : {}}]
release_scan_enable
repair_design {*}$wire_limit
hold_scan_enable

# SETUP REPAIR
repair_timing -setup -setup_margin 10 -repair_tns 100

# HOLD REPAIR
# The margin covers the step from estimated to extracted parasitics, and
# hold inside the partition that reads a few ps worse from the top. Both
# modes are repaired at once, so the shift paths from the scan ports, which
# function mode leaves out, are repaired as well.
release_scan_enable
repair_timing -hold -hold_margin 10
hold_scan_enable
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

stage_summary 5_cts
save_picture $out/5_cts.png
save_stage 5_cts
