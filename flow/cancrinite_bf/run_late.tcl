# The common tree, routing and final stages, opened with the partitions' timing and the mesh's resistance. The stage
# script is read without its own session line, so that open_stage stays the top's.
source flow/cancrinite_bf/stages.tcl
set design(block_gds) [list build/bank_partition/final.gds]

proc open_stage {odb {corners {ss ff}}} {
    open_top_stage $odb $corners
}

set handle [open $::env(STAGE_SCRIPT)]
set body [string map [list "source flow/common/open.tcl\n" ""] [read $handle]]
close $handle
if {[catch {eval $body} message]} {
    puts $::errorInfo
    error $message
}
