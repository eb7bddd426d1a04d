source flow/own/load.tcl
set_propagated_clock [all_clocks]

# The top's ECO times the partitions by their views. On T19b the view's setup arc for clear_start was 39 ps shorter
# than the flat path into the partition's root clock gate (runs T19b), so paths through the partitions' pins are
# repaired here on flat timing. A cell takes its LVT twin, which has the same footprint and pins, so no wire changes.
set margin [expr {[info exists ::env(FLAT_MARGIN)] ? $::env(FLAT_MARGIN) : 10.0}]
set swaps_file $::env(FLAT_SWAPS)
set boundary [get_pins -filter "direction != input || name != clk" u_partition*/*]

proc boundary_slack {delay} {
    set path [find_timing_paths -path_delay $delay -through $::boundary]
    if {![llength $path]} {
        error "no constrained path through the partitions' pins"
    }
    return [get_property $path slack]
}

# SWAPS
# Flops, clock gates and ties stay RVT, as everywhere in the flow. Cells inside the partitions are hardened.
proc twin {instance} {
    set name [get_full_name $instance]
    set master [get_property $instance ref_name]
    if {[string first / $name] >= 0 || ![regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L twin]} {
        return ""
    }
    if {![llength [get_lib_cells -quiet */$twin]] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|ASYNC)} $master]} {
        return ""
    }
    return $twin
}

set swaps {}
if {[file exists $swaps_file]} {
    set handle [open $swaps_file]
    foreach {instance master} [read $handle] {
        replace_cell [get_cells $instance] [get_lib_cells */$master]
        dict set swaps $instance $master
    }
    close $handle
}

# REPAIR
# One path at a time, from the worst, until every path through the pins has the margin or the worst has no cell left.
if {[info exists ::env(FLAT_REPAIR)] && $::env(FLAT_REPAIR)} {
    set before [boundary_slack max]
    for {set pass 0} {$pass < 200} {incr pass} {
        set path [find_timing_paths -path_delay max -through $boundary]
        if {[get_property $path slack] >= $margin} {
            break
        }
        set changed 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set instance [$pin instance]
            if {$instance eq "NULL" || [dict exists $swaps [get_full_name $instance]]} {
                continue
            }
            set twin [twin $instance]
            if {$twin ne ""} {
                replace_cell $instance [get_lib_cells */$twin]
                dict set swaps [get_full_name $instance] $twin
                set changed 1
            }
        }
        if {!$changed} {
            break
        }
    }
    set handle [open $swaps_file w]
    dict for {instance master} $swaps {
        puts $handle "$instance $master"
    }
    close $handle
    puts "RESULT repair [format %.1f $before] [format %.1f [boundary_slack max]] [dict size $swaps]"
    exit
}

# CHECK
# Setup and hold of the whole hierarchy with the swaps, and without them.
set with [list [format %.1f [worst_slack -max]] [format %.1f [worst_slack -min]] \
    [format %.1f [boundary_slack max]] [format %.1f [boundary_slack min]]]
dict for {instance master} $swaps {
    regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R original
    replace_cell [get_cells $instance] [get_lib_cells */$original]
}
set without [list [format %.1f [worst_slack -max]] [format %.1f [worst_slack -min]] \
    [format %.1f [boundary_slack max]] [format %.1f [boundary_slack min]]]
puts "RESULT check $with $without"
