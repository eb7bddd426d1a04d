source flow/common/kit.tcl
suppress_msg 1140 1212 1111

# LEVEL
# One corner and one mode of a level's final netlist and extraction. At the
# top, every instance of the partition takes the partition's netlist and
# extraction, so the whole hierarchy is timed flat.
set corner $::env(CORNER)
set mode $::env(MODE)
define_corners $corner
foreach file [kit_liberty $corner] {
    read_liberty $file
}
read_verilog $::env(NETLIST)
if {[info exists ::env(PARTITION_NETLIST)]} {
    read_verilog $::env(PARTITION_NETLIST)
}
link_design $::env(BLOCK)

# The SDC's port budgets count from the propagated tree, so the extraction
# is read first. A load set after read_spef is timed wrongly until the
# extraction is read again, so it is read once more after the SDC.
proc read_extraction {} {
    read_spef $::env(SPEF)
    foreach instance [get_cells -quiet -filter "ref_name == bank_partition" *] {
        read_spef -path [get_full_name $instance] $::env(PARTITION_SPEF)
    }
}
read_extraction
set ::clock_tree_built 1
source flow/$::env(BLOCK)/$mode.sdc
read_extraction
