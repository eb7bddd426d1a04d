source flow/common/open.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_DIR)
set name $design(top)_${mode}_$corner
open_stage $out/6_final.odb [list $corner]
read_spef -corner $corner $out/6_final.spef
set ::clock_tree_built 1

# DERATES
# write_sdc keeps one early derate of the grade and drops the rest, so every
# set_timing_derate of the constraints is recorded as given and written back.
# A derate on a library cell that no instance uses is left out, so that the
# SDC names no library the design does not need.
set used [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set used [[$inst getMaster] getName] 1
}
set derates {}
proc object_names {objects} {
    global used
    set names {}
    foreach object $objects {
        if {[sta::object_type $object] ne "LibertyCell"} {
            error "derate on a [sta::object_type $object], which is not written back"
        }
        if {[dict exists $used [get_name $object]]} {
            lappend names [get_full_name $object]
        }
    }
    return $names
}
rename set_timing_derate flow_set_timing_derate
proc set_timing_derate {args} {
    global derates
    set words {}
    foreach word $args {
        if {[string match -* $word] || [string is double -strict $word]} {
            lappend words $word
        } else {
            set names [object_names $word]
            if {![llength $names]} {
                flow_set_timing_derate {*}$args
                return
            }
            lappend words "\[get_lib_cells {$names}\]"
        }
    }
    lappend derates "set_timing_derate [join $words]"
    flow_set_timing_derate {*}$args
}
read_constraints flow/$design(top)/$mode.sdc
rename set_timing_derate {}
rename flow_set_timing_derate set_timing_derate
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# REFERENCE PINS
# A port budget counted from a register's clock pin becomes a plain number.
# OpenSTA takes the pin's late arrival for a -max delay and its early
# arrival for -min, both on the rising edge. The arrival moves an input's
# launch later and an output's required time later, so it is added to an
# input delay and taken from an output delay.
proc clock_arrival {pin side} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\(clock (?:prop|ideal)\)} [$path tag]]} {
            lappend found [$path arrival]
        }
    }
    $paths finish
    if {![llength $found]} {
        error "no clock arrival at $pin"
    }
    return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

file mkdir $folder
write_sdc -no_timestamp -digits 4 $folder/$name.sdc.raw
set handle [open $folder/$name.sdc.raw]
set lines [split [read -nonewline $handle] \n]
close $handle
set arrivals [dict create]
set resolved 0
set written {}
foreach line $lines {
    if {[string match "set_timing_derate *" $line]} {
        continue
    }
    if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> command delay clock side middle pin rest]} {
        if {[string match "*-clock_fall*" $line]} {
            error "falling-edge budget with a reference pin: $line"
        }
        if {![dict exists $arrivals $pin,$side]} {
            dict set arrivals $pin,$side [clock_arrival $pin $side]
        }
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set line [format "%s %.4f %s -%s %s%s" $command [expr {$delay + $sign * [dict get $arrivals $pin,$side]}] \
            $clock $side $middle $rest]
        incr resolved
    }
    if {[string match "*-reference_pin*" $line]} {
        error "reference pin left in: $line"
    }
    lappend written $line
}
if {!$resolved} {
    error "no port budget with a reference pin in $mode at $corner"
}
lappend written "set_operating_conditions -analysis_type on_chip_variation" {*}$derates
set handle [open $folder/$name.sdc w]
puts $handle [join $written \n]
close $handle
file delete $folder/$name.sdc.raw

# FIGURES FOR THE CHECK
# The worst slack of each group under the flow's own constraints, which the
# written SDC must reproduce in a fresh timer.
proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        return none
    }
    format %.2f [get_property [lindex $ends 0] slack]
}
set figures [list \
    "all setup [worst max]" "all hold [worst min]" \
    "inputs setup [worst max -from [all_inputs -no_clocks]]" "inputs hold [worst min -from [all_inputs -no_clocks]]" \
    "outputs setup [worst max -to [all_outputs]]" "outputs hold [worst min -to [all_outputs]]"]
set handle [open $out/$name.slack w]
puts $handle [join $figures \n]
close $handle
puts "$name: [dict size $arrivals] reference arrivals, $resolved budgets resolved, [llength $derates] derates"
puts [join $figures \n]
