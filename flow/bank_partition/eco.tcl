source flow/common/open.tcl
source flow/common/report.tcl

# MARGINS
# The top reads the partition's hold a few ps worse than the partition does alone, so hold keeps 10 ps here.
set eco(slew_margin) 10
set eco(cap_margin) 10
set eco(setup_margin) 0
set eco(hold_margin) 10

source flow/common/eco.tcl
