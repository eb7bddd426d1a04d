source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

read_corners {ss ff}
read_views
read_verilog $out/synth.v
link_design $design(top)

source flow/$::env(BLOCK)/floorplan.tcl

# SCAN FLOPS
# Swapped before placement so that placed timing sees their setup and area.
set swapped [swap_scan_flops scan_en]
global_connect

set note [expr {[info exists outline_note] ? "$outline_note\n" : ""}]
report_floorplan $out/2_floorplan.rpt "${note}scan flops $swapped"
save_picture $out/2_floorplan.png
save_stage 2_floorplan
