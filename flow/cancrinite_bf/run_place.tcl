source flow/cancrinite_bf/stages.tcl

open_top_stage $out/3_global_place.odb
read_constraints
estimate_parasitics -placement

# ELECTRICAL REPAIR
# scan_en is released while slew and fanout are repaired, because it switches in shift mode and its tree to every SE
# pin must meet the limits there too. Functional mode holds it low again for timing repair.
set wire_limit [expr {[info exists design(max_wire_length)] ? [list -max_wire_length $design(max_wire_length)] : {}}]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 {*}$wire_limit
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR
# Rebuffering for setup can leave a long wire behind, so slew and capacitance are repaired after it, and setup once
# more. The second pass took the worst slack from -105 to -32 ps. The margin leaves room for legalization.
repair_timing -setup -repair_tns 100
repair_design -slew_margin 10 {*}$wire_limit
repair_timing -setup -repair_tns 100
global_connect

# LEGALIZATION
# Legalization still moved a few drivers far enough to break the slew limit by up to 7 ps, so those nets are
# repaired once more and the new buffers legalized.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 {*}$wire_limit
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_stage $out/4_placed.rpt
save_picture $out/4_placed.png
save_stage 4_placed
