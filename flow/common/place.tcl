source flow/common/open.tcl
source flow/common/report.tcl

open_stage $out/3_global_place.odb
read_constraints
estimate_parasitics -placement

# ELECTRICAL REPAIR
# scan_en is released while slew and fanout are repaired, because it
# switches in shift mode and its tree to every SE pin must meet the limits
# there too. Functional mode holds it low again for timing repair.
# A level can cap the wire length, where the placement estimate of a long
# net's slew falls far short of its extraction.
set wire_limit [expr {[info exists design(max_wire_length)] ? [list -max_wire_length $design(max_wire_length)] : {}}]
unset_case_analysis [get_ports scan_en]
repair_design {*}$wire_limit
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR
repair_timing -setup -repair_tns 100
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage $out/4_placed.rpt
save_picture $out/4_placed.png
save_stage 4_placed
