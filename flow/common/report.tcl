proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# AREA AND COUNTS
# Utilization counts standard cells, taps and macros over the core.
proc area_summary {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set counts [dict create R 0 L 0 SL 0]
    set cells 0
    set taps 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
                dict incr counts $vt
            }
        }
    }
    set lines {}
    lappend lines [format "die %.2f x %.2f um, core %.2f x %.2f um (%.0f um2)" \
        [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $core_area]
    lappend lines [format "cells %d (%.0f um2), taps %d (%.0f um2), macros %.0f um2" \
        $cells $cell_area $taps $tap_area $macro_area]
    lappend lines [format "utilization %.1f%%" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
    lappend lines [format "flavours RVT %d, LVT %d, SLVT %d (SLVT %.1f%%)" [dict get $counts R] \
        [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]
    return [join $lines \n]
}

proc report_floorplan {file {note ""}} {
    set summary [string trim "$note\n[area_summary]"]
    set handle [open $file w]
    puts $handle $summary
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            puts $handle [format "macro %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
                [um $x] [um $y] [$inst getOrient]]
        }
    }
    close $handle
    write_summary $file $summary
}

proc write_summary {file text} {
    set handle [open [file rootname $file].summary w]
    puts $handle $text
    close $handle
    puts $text
}

# TIMING
proc report_stage {file} {
    set handle [open $file w]
    puts $handle [area_summary]
    close $handle
    foreach corner {ss ff} {
        report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $file
        report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
            -digits 1 >> $file
    }
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
    write_summary $file "[area_summary]\n[timing_summary]"
}

proc timing_summary {} {
    set lines {}
    foreach corner {ss ff} {
        set scene [sta::find_scene $corner]
        lappend lines [format "%s, ideal clocks: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    tee -quiet -variable slews {report_check_types -max_slew}
    if {[regexp {\n(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $slews -> pin limit slew slack]} {
        lappend lines "worst slew $slew ps against $limit ps at $pin"
    }
    return [join $lines \n]
}

# PICTURE
# Supply nets and taps are hidden, so that the cells show among the SRAMs.
proc save_picture {file} {
    save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Pins false} $file
}
