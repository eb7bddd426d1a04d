set design(top) bank_partition
set design(period) 1176
set design(sdc) flow/bank_partition/func.sdc

# FLOORPLAN
set design(utilization) 0.54
set design(aspect) 2.0
set design(min_core) {84.0 168.0}
set design(core_margin) 1.08
set design(macro_halo) 2.0
set design(tap_distance) 25

# Cell area that repair, the clock tree and hold buffers add to the netlist
# with its scan flops. Runs P6 grew from 2,326 to 2,495 um2 (7.3%).
set design(growth) 0.073

# ROUTING
# The partition routes on M1 to M6, with its supply pins on M6.
set design(signal_layers) M2-M6
set design(clock_layers) M4-M6

# PLACEMENT
set design(density) 0.65

# SCAN
# Four chains on clk, stitched by location in bands along the long side.
set design(scan_chains) {clk {0 1 2 3}}
set design(scan_stripe) 10.0
set design(synchronizer_first_stage) {*.meta_q*}
