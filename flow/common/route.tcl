source flow/common/open.tcl
source flow/common/report.tcl

# report_stage names the clocks ideal, which holds only before the tree
proc stage_summary {name} {
    global out
    report_stage $out/$name.rpt
    set handle [open $out/$name.summary]
    set text [string map {{ideal clocks} {propagated clocks}} [string trim [read $handle]]]
    close $handle
    write_summary $out/$name.rpt $text
}

proc slack {corner side} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

open_stage $out/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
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

# REPAIR ON THE GLOBAL ROUTE
# A level can ask for a slew margin here, for the step from the global route's
# parasitics to the extracted ones.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin [expr {[info exists design(route_slew_margin)] ? $design(route_slew_margin) : 0}]
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_congestion_repair.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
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

# TRUNK GUIDES
# The global router holds a clock net to the trunk layers only when every
# load is a buffer, so trunks into clock gates ran on M2 to M4. Each trunk's
# guides below its pair are moved onto the pair layer of the same direction,
# and every pin keeps one gcell with a guide on each layer from its own up to
# the pair, for the via stack.
if {$trunk_layers ne "NULL"} {
    set tech [ord::get_db_tech]
    lassign [split [$trunk_layers getValue] -] pair_bottom pair_top
    set lowest [[$tech findLayer $pair_bottom] getRoutingLevel]
    set highest [[$tech findLayer $pair_top] getRoutingLevel]
    set pair {}
    foreach name [list $pair_bottom $pair_top] {
        dict set pair [[$tech findLayer $name] getDirection] [$tech findLayer $name]
    }
    set grid [$block getGCellGrid]
    set columns [$grid getGridX]
    set rows [$grid getGridY]
    proc gcell_of {lines value} {
        set index [expr {max(0, [llength [lmap line $lines {expr {$line <= $value ? 1 : [continue]}}]] - 1)}]
        list [lindex $lines $index] [expr {$index + 1 < [llength $lines] ? [lindex $lines [expr {$index + 1}]] : $value + 1}]
    }
    set moved 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set shapes {}
            foreach pin [[$iterm getMTerm] getMPins] {
                lappend shapes {*}[$pin getGeometry]
            }
            lappend pins [$iterm getBBox] $shapes
        }
        foreach bterm [$net getBTerms] {
            set shapes {}
            foreach pin [$bterm getBPins] {
                lappend shapes {*}[$pin getBoxes]
            }
            lappend pins [$bterm getBBox] $shapes
        }
        set stacks {}
        foreach {box shapes} $pins {
            lassign [gcell_of $columns [expr {([$box xMin] + [$box xMax]) / 2}]] x0 x1
            lassign [gcell_of $rows [expr {([$box yMin] + [$box yMax]) / 2}]] y0 y1
            set bottom $highest
            foreach shape $shapes {
                set level [[$shape getTechLayer] getRoutingLevel]
                if {$level > 0} {
                    set bottom [expr {min($bottom, $level)}]
                }
            }
            dict set stacks [list $x0 $y0 $x1 $y1] $bottom
        }
        set guides {}
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            set box [$guide getBox]
            if {[$layer getRoutingLevel] < $lowest} {
                incr moved
                if {[$box dx] > [$box dy]} {
                    set layer [dict get $pair HORIZONTAL]
                } elseif {[$box dy] > [$box dx]} {
                    set layer [dict get $pair VERTICAL]
                } else {
                    continue
                }
            }
            lappend guides [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict for {cell bottom} $stacks {
            for {set level $bottom} {$level <= $highest} {incr level} {
                lappend guides [list [$tech findRoutingLayer $level] {*}$cell]
            }
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach guide [lsort -unique $guides] {
            lassign $guide layer x0 y0 x1 y1
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
    }
    puts "trunk guides: $moved below [$trunk_layers getValue] moved or dropped"
}

# DETAILED ROUTE
file delete $out/6_route_drc.rpt
detailed_route -output_drc $out/6_route_drc.rpt -output_maze $out/6_maze.log -drc_report_iter_step 5 -verbose 1
set handle [open $out/6_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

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
