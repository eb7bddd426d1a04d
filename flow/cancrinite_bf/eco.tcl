source flow/cancrinite_bf/stages.tcl

# MARGINS
# A net that repair splits is estimated from placement, and T6's long nets read up to twice the estimate's slew once
# extracted, so slew keeps 20 ps. The route is drawn again, so setup keeps a margin for the change of every wire.
set eco(slew_margin) 20
set eco(cap_margin) 10
set eco(setup_margin) 10
set eco(hold_margin) 5

source flow/common/eco.tcl
