source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/modes.tcl
source flow/common/trunk_route.tcl

# report_stage names the clocks ideal, which holds only before the tree
proc stage_summary {name} {
    global out
    report_stage $out/$name.rpt
    set handle [open $out/$name.summary]
    set text [string map {{ideal clocks} {propagated clocks}} [string trim [read $handle]]]
    close $handle
    set shift [lsearch -all -inline [split [mode_summary] \n] {shift *}]
    set handle [open $out/$name.rpt a]
    puts $handle [join $shift \n]
    close $handle
    write_summary $out/$name.rpt [join [concat [list $text] $shift] \n]
}

proc slack {corner side} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

open_modes $out/5_cts.odb
set ::clock_tree_built 1
read_all_modes
set block [ord::get_db_block]

# LAYERS
# The clock plan leaves its trunk layers in the database, because every
# session opens on the block's defaults. M2 carries the doubled rails and
# most pin access, so it is derated most.
set trunk_layers [odb::dbStringProperty_find $block clock_trunk_layers]
if {$trunk_layers ne "NULL"} {
    set_routing_layers -signal $design(signal_layers) -clock [$trunk_layers getValue]
}
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.25

# GLOBAL ROUTE
# global_route stops on overflow that its extra passes cannot clear, so a
# database written here has none.
pin_access
global_route -congestion_report_file $out/6_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_summary 6_global_route

# CLOCK BALANCE
# A clock plan that balances its taps by measurement does so again on the global route, whose leaf wires are slower
# than the placement estimate.
if {[file exists flow/$::env(BLOCK)/clock_balance.tcl]} {
    source flow/$::env(BLOCK)/clock_balance.tcl
    balance_clock -global_routing
}

# REPAIR ON THE GLOBAL ROUTE
# A level can ask for a slew margin here, for the step from the global route's
# parasitics to the extracted ones, and cap the wire length as in placement.
set wire_limit [expr {[info exists design(max_wire_length)] ? [list -max_wire_length $design(max_wire_length)] : {}}]
release_scan_enable
repair_design -slew_margin [expr {[info exists design(route_slew_margin)] ? $design(route_slew_margin) : 0}] \
    {*}$wire_limit
hold_scan_enable
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_congestion_repair.rpt
estimate_parasitics -global_routing

# Hold is repaired in both modes at once, as in the tree stage.
repair_timing -setup -setup_margin 5 -repair_tns 100
release_scan_enable
repair_timing -hold -hold_margin 10
hold_scan_enable
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_congestion_timing.rpt
global_connect
estimate_parasitics -global_routing
stage_summary 6_repaired

# Detailed routing takes most of the run, so a route whose timing is still
# open stops here, with its reports written. ROUTE_OPEN_TIMING=1 routes it
# anyway, for a full pass whose misses are then judged at sign-off.
set worst_setup [slack ss max]
set worst_hold [expr {min([slack ss min], [slack ff min])}]
if {$worst_setup < -20 || $worst_hold < -5} {
    set message [format "timing open at global route: setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
    if {![info exists ::env(ROUTE_OPEN_TIMING)] || $::env(ROUTE_OPEN_TIMING) ne "1"} {
        error $message
    }
    puts "WARNING: $message, routed on with ROUTE_OPEN_TIMING=1"
}

# ANTENNAS
# The kit's LEF states no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $out/6_antennas.rpt]} {
    repair_antennas
    check_placement -verbose
}

# FILL
# Decaps and fillers go in ahead of detailed routing, because a decap's M1
# can break spacing to wires that were routed before it.
set placed [area_summary]
set fillers {}
foreach vt $kit(vt) {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill
    }
}

# DETAILED ROUTE
# The clock trunks are routed first and held while the other nets are routed (flow/common/trunk_route.tcl). Asked only
# to prefer the pair, through the clock layers and a rule, the router left it for 68 um in the partition and 1,861 um
# at the top (runs T14).
pin_access
route_trunks_first [clock_trunk_nets] $out/6_trunk_drc.rpt
file delete $out/6_route_drc.rpt
detailed_route -output_drc $out/6_route_drc.rpt -output_maze $out/6_maze.log -drc_report_iter_step 5 -verbose 1 \
    -no_pin_access
puts "held wires released on [hold::release] nets"
set violations 0
foreach report [list $out/6_trunk_drc.rpt $out/6_route_drc.rpt] {
    set handle [open $report]
    incr violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}

set lines [list $placed "fill cells $fill" "detailed route violations $violations"]
set handle [open $out/6_routed.rpt w]
puts $handle [join $lines \n]
close $handle
report_wire_length -summary >> $out/6_routed.rpt
report_design_area >> $out/6_routed.rpt
write_summary $out/6_routed.rpt [join $lines \n]

if {$violations} {
    save_stage 6_routed_failed
    error "detailed routing left $violations violations"
}
save_picture $out/6_routed.png
save_stage 6_routed
