source flow/cancrinite_bf/stages.tcl

# MARGINS
# The route is drawn again, so setup keeps a margin for the change of every wire.
set eco(slew_margin) 10
set eco(cap_margin) 10
set eco(setup_margin) 10
set eco(hold_margin) 5

# Every net over 150 ps at SS after T6's extraction was at least 67 um long, and its extracted slew was 1.2 to 2.2
# times the estimate on placement. The detailed route is drawn again here, so every long net is split.
set eco(max_wire_length) 60

source flow/common/eco.tcl
