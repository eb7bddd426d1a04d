source flow/common/open.tcl

# The early views for CI come from the placed database with estimated wires and an ideal clock.
set corner $::env(VIEW_CORNER)
set early [expr {[info exists ::env(VIEW_EARLY)] && $::env(VIEW_EARLY)}]
set folder [expr {$early ? "$out/early_views" : "$out/views"}]
file mkdir $folder
if {$early} {
    open_stage $out/4_placed.odb [list $corner]
} else {
    open_stage $out/6_final.odb [list $corner]
    read_spef -corner $corner $out/6_final.spef
    set ::clock_tree_built 1
}

# The model's arcs must start at the pins, because the top adds its own
# drivers and a driving cell here would be counted twice, on the clock too.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
if {$early} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
}

write_timing_model -library_name $design(top)_$corner -cell_name $design(top) \
    $folder/$design(top)_$corner.lib
# The view gives only the shortest and longest clock tree paths, and the top balances its own registers against the
# partition's registers, so their mean latency from the clock pin is written beside it. Halfway between the two paths
# read 206.7 ps at SS on P9 where flat timing found the registers near the mean about 240 ps inside (runs T7r).
set handle [open $folder/$design(top)_$corner.insertion w]
puts $handle [format %.2f [mean_clock_arrival clk]]
close $handle
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $folder/$design(top).lef
}
