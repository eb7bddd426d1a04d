source flow/cancrinite_bf/stages.tcl

read_corners {ss ff}
read_views
read_verilog $out/synth.v
link_design $design(top)

source flow/cancrinite_bf/floorplan.tcl

# SCAN FLOPS
# Swapped before placement so that placed timing sees their setup and area.
lassign [swap_top_scan_flops scan_en] swapped kept
global_connect
puts "scan flops: $swapped, reset synchronizer flops left out: $kept"

report_floorplan $out/2_floorplan.rpt
save_picture $out/2_floorplan.png
save_stage 2_floorplan
