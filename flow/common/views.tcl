source flow/common/open.tcl

set corner $::env(VIEW_CORNER)
open_stage $out/4_placed.odb [list $corner]

# The model's arcs must start at the pins, because the top adds its own
# drivers and a driving cell here would be counted twice, on the clock too.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
estimate_parasitics -placement

write_timing_model -library_name $design(top)_$corner -cell_name $design(top) \
    $out/views/$design(top)_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$design(top).lef
}
