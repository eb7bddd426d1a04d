# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 feed the band and the columns, and stop at the partitions, whose obstructions
# cover M1 to M6. The M8 and M9 mesh spans the die, with each rail's M9 straps 50 um apart under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 0.344
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The top has no M6 straps: with them between, pdngen made no stack from M5 to M8 on VDD, and the band's VDD reached
# the mesh only through the partitions. The cut pitch keeps the V5 and V6 cuts 78 nm apart, which the deck needs.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
# Wider cut pitch on V8, which the deck needs between the wide M8 and M9 straps.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's supply pins are its M6 straps, reached from the M9 mesh through stacked vias.
define_pdn_grid -name partition -macro -cells bank_partition -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M9} -cut_pitch 0.078

# STORE SRAMS
# The SRAMs' rails are horizontal M4 bars, reached by the core grid's M5 straps, which pass over them.
define_pdn_grid -name store -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid store -layers {M4 M5}

pdngen
