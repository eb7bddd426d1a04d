source flow/common/open.tcl
source flow/common/report.tcl

# MARGINS
# The top reads the partition's hold a few ps worse than the partition does alone, so hold keeps 10 ps here. Setup
# keeps 10 ps too: repaired to 0 ps, the ECO's extraction read +3.0 ps and sign-off +0.9 ps, on the root gate's
# enable (runs P11).
set eco(slew_margin) 10
set eco(cap_margin) 10
set eco(setup_margin) 10
set eco(hold_margin) 10

# PORT REFERENCE
# The SDC is read after the extraction of the input, as at the top (see flow/common/eco.tcl). Read before it, the
# ECO's extraction read +18.7 ps of setup where sign-off read -13.7 ps from req_valid[3] into the root gate's enable
# (runs P11).
set eco(reference_extracted) 1

source flow/common/eco.tcl
