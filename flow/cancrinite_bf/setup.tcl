set design(top) cancrinite_bf
set design(period) 1176
set design(sdc) flow/cancrinite_bf/func.sdc
set design(shift_sdc) flow/cancrinite_bf/shift.sdc

# PARTITION VIEWS
# The partition is one more macro of the top, read with the kit's LEF and timed by its own Liberty at each corner.
set design(partition) bank_partition
set design(partition_views) [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/bank_partition/views"}]
set design(partition_lef) $design(partition_views)/bank_partition.lef
lappend kit(macro_lefs) $design(partition_lef)

# FLOORPLAN
# The die follows from the partition's outline in its LEF. The band is 48 um rather than 40, because at 41 um its
# rows were 71% full once timing-driven repair had added its buffers, and both placement passes diverged (GPL-0307)
# at the target density of 0.70.
set design(core_margin) 2.16
set design(column_width) 20.0
set design(channel_width) 8.0
set design(band_height) 48.0
set design(store_channel) 6.0
set design(macro_halo) 2.0
set design(partition_halo) 0.54
set design(tap_distance) 25

# ROUTING
# Signals cross the partitions on M7 only, since the partitions' obstructions cover M1 to M6.
set design(signal_layers) M2-M7
set design(clock_layers) M4-M7

# PLACEMENT
# The band holds nearly all of the logic. At a target density of 0.60 the placer diverged (GPL-0305) once the top
# had grown past 46,000 cells.
set design(density) 0.70

# SCAN
# The core's own flops on four chains, the APB domain on one.
set design(scan_chains) {clk {16 17 18 19} apb_clk {20}}
set design(scan_stripe) 10.0
set design(synchronizer_first_stage) {*.meta_q*}

# ROUTING REPAIR
# After repair on the global route, extraction found 78 pins over the 150 ps slew limit at SS, up to 276 ps on a
# 116 um net in the band.
set design(route_slew_margin) 20

# Every pin over the slew limit at SS in T6 lay on a net of 67 to 158 um, whose extracted slew was 1.2 to 2.2 times the
# placement estimate, and no net under 60 um broke the limit. Repair splits longer nets from placement on.
set design(max_wire_length) 60
