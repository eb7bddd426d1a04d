# MODES
# Function and shift mode share one session, each with its own constraints and its own slow and fast scene, so that
# a repair sees both and cannot undo the other's. The scenes must stand before the database is read, because the
# wire parasitics are set for each scene, and they take the Liberty by file.
set modes {func shift}
set mode_scenes {func {ss ff} shift {ss_shift ff_shift}}

proc mode_sdc {mode} {
    global design
    if {$mode eq "func"} {
        return $design(sdc)
    }
    return [expr {[info exists design(shift_sdc)] ? $design(shift_sdc) : "flow/$design(top)/shift.sdc"}]
}

# A top times its partitions by their own views, as in its other stages.
proc corner_liberty {corner} {
    global design
    set files [kit_liberty $corner]
    if {[info exists design(partition)]} {
        set view $design(partition_views)/$design(partition)_$corner.lib
        if {[file exists $view]} {
            lappend files $view
        } else {
            puts "WARNING: no partition timing, paths through the partitions are not timed: $view"
        }
    }
    return $files
}

proc open_modes {odb} {
    global kit mode_scenes
    set files {}
    foreach corner {ss ff} {
        foreach file [corner_liberty $corner] {
            if {$file ni $files} {
                lappend files $file
            }
        }
    }
    foreach file $files {
        read_liberty $file
    }
    dict for {mode scenes} $mode_scenes {
        set_mode $mode
        foreach scene $scenes corner {ss ff} {
            define_scene $scene -mode $mode -liberty [corner_liberty $corner]
        }
    }
    read_db $odb
    set_dont_use $kit(dont_use)
    set_parasitics
    if {[info procs set_mesh_rc] ne ""} {
        set_mesh_rc
    }
    use_mode func
}

# set_mode does not move the command scene, and commands follow the scene's mode
proc use_mode {mode} {
    global mode_scenes
    sta::set_cmd_scene [sta::find_scene [lindex [dict get $mode_scenes $mode] 0]]
}

# The port budgets' guard refuses a second input delay with a reference pin on a port, to stop an OpenSTA crash when
# such a delay is replaced. Each mode has its own clocks and delays and replaces none of the other's, so each mode
# keeps its own record of them.
proc read_mode_constraints {mode} {
    global mode_record
    use_mode $mode
    if {[info exists ::clock_arrival::referenced]} {
        set ::clock_arrival::referenced [expr {[info exists mode_record($mode)] ? $mode_record($mode) : {}}]
    }
    read_constraints [mode_sdc $mode]
    set mode_record($mode) $::clock_arrival::referenced
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    use_mode func
}

proc read_all_modes {} {
    global modes
    foreach mode $modes {
        read_mode_constraints $mode
    }
}

# scan_en is held in both modes, so its own tree is repaired with the case analysis of function mode lifted
proc release_scan_enable {} {
    use_mode func
    unset_case_analysis [get_ports scan_en]
}

proc hold_scan_enable {} {
    use_mode func
    set_case_analysis 0 [get_ports scan_en]
}

# FIGURES
proc scene_slack {scene side} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]
}

proc mode_summary {} {
    global mode_scenes
    set lines {}
    dict for {mode scenes} $mode_scenes {
        foreach scene $scenes {
            set handle [sta::find_scene $scene]
            lappend lines [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode \
                [string range $scene 0 1] [scene_slack $scene max] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]] [scene_slack $scene min] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle min]]]
        }
    }
    lappend lines [format "slew violations %d, capacitance violations %d, fanout violations %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    tee -quiet -variable slews {report_check_types -max_slew}
    if {[regexp {\n(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $slews -> pin limit slew slack]} {
        lappend lines "worst slew $slew ps against $limit ps at $pin"
    }
    return [join $lines \n]
}
