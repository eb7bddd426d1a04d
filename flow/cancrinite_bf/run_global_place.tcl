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
# The top's own chains start at a port, which then needs a buffer of its own. Without one, scan_in[16] met its first
# flop straight, and sign-off found no buffer at the port and 204 ps of shift hold missing at SS.
set chains [stitch_design $out/3_scan_chains.txt]
foreach {clock indices} $design(scan_chains) {
    foreach index $indices {
        set pin [[lindex [[[ord::get_db_block] findBTerm scan_in\[$index\]] getBPins] 0] getBBox]
        insert_buffer -net scan_in\[$index\] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_in_${index}_buffer \
            -location [list [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]]
    }
}
global_connect
estimate_parasitics -placement

report_stage $out/3_global_place.rpt
set handle [open $out/3_global_place.rpt a]
puts $handle [join $chains \n]
close $handle
save_picture $out/3_global_place.png
save_stage 3_global_place
