source flow/cancrinite_bf/stages.tcl
source flow/common/stitch.tcl

open_top_stage $out/2_floorplan.odb
read_constraints

# BUFFERS
# As in the common flow, repair sizes and places its own buffers, every port gets one, and scan_en gets one by hand
# because buffer_ports skips an input under case analysis.
remove_buffers
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_buffer -net_name scan_en_buffered
join_column_group ingress {fp_*}

# PLACEMENT
# A first pass without the pins, then the pins follow the cells that they serve, then the final pass. The final pass
# is timing driven only. With routability driving as well, the placer diverged (GPL-0305), its congestion estimate
# finding a third of the tiles overflowed.
global_placement -skip_io -density $design(density) -pad_left 1 -pad_right 1
place_top_pins
global_placement -timing_driven -density $design(density) -pad_left 1 -pad_right 1
release_column_group ingress
puts "port buffers moved to their pins: [pin_port_buffers]"
global_connect

# TIE CELLS
# Placed after the cells, beside their loads. Made before placement, the 320 ties of the store's write masks sat on
# the SRAMs' pins outside every row, and the placer diverged.
repair_tie_fanout [lindex $kit(tie_lo) 0]/[lindex $kit(tie_lo) 1]
repair_tie_fanout [lindex $kit(tie_hi) 0]/[lindex $kit(tie_hi) 1]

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
