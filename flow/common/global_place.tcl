source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/stitch.tcl

open_stage $out/2_floorplan.odb
read_constraints

# BUFFERS
# The buffers from synthesis are taken out so that repair sizes and places
# its own. Ports get a buffer each, and scan_en one by hand because
# buffer_ports skips an input under case analysis.
remove_buffers
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_buffer -net_name scan_en_buffered
repair_tie_fanout [lindex $kit(tie_lo) 0]/[lindex $kit(tie_lo) 1]
repair_tie_fanout [lindex $kit(tie_hi) 0]/[lindex $kit(tie_hi) 1]

global_placement -timing_driven -routability_driven -density $design(density) -pad_left 1 -pad_right 1
global_connect

# SCAN CHAINS
set chains [stitch_design $out/3_scan_chains.txt]
global_connect
estimate_parasitics -placement

report_stage $out/3_global_place.rpt
set handle [open $out/3_global_place.rpt a]
puts $handle [join $chains \n]
close $handle
save_picture $out/3_global_place.png
save_stage 3_global_place
