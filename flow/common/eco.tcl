source flow/common/modes.tcl

set start [clock seconds]
open_modes $out/6_routed.odb
set ::clock_tree_built 1
# PORT REFERENCE
# The port budgets take their reference register's clock arrival when the SDC is read. With eco(reference_extracted)
# set, the SDC is read after the extraction of the input database, so that the reference comes from the routed
# wires. Read before it, the reference came from estimates: the top's third ECO round read -10.3 ps of setup on a
# port path where sign-off read +7.1 ps on its output (runs T12), and a probe that read the same database's
# extraction first read +5.8 ps (runs T13; design review I15).
set reference_extracted [expr {[info exists eco(reference_extracted)] && $eco(reference_extracted)}]
if {!$reference_extracted} {
    read_all_modes
}
set block [ord::get_db_block]

# REPORTS
# Fill is left out of the counts, as in the final stage.
proc cell_summary {} {
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        incr cells
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    format "cells %d (%.0f um2) without fill and taps" $cells $area
}

proc report_modes {file} {
    global mode_scenes
    set handle [open $file w]
    puts $handle [cell_summary]
    close $handle
    dict for {mode scenes} $mode_scenes {
        foreach scene $scenes {
            report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1 >> $file
            report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded \
                -digits 1 >> $file
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    set summary [mode_summary]
    set handle [open $file a]
    puts $handle $summary
    close $handle
    write_summary $file "[cell_summary]\n$summary"
}

# EXTRACTION
# The extraction is read for every scene, so that fast hold is timed on its own annotation in both modes.
define_process_corner -ext_model_index 0 X

proc extract_modes {name} {
    global kit out mode_scenes
    extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
    write_spef $out/$name.spef
    foreach scene [concat {*}[dict values $mode_scenes]] {
        read_spef -corner $scene $out/$name.spef
    }
}

# LAYERS
# As in the route stage, so that the global route of the repaired nets follows the routed ones.
set trunk_layers [odb::dbStringProperty_find $block clock_trunk_layers]
if {$trunk_layers ne "NULL"} {
    set_routing_layers -signal $design(signal_layers) -clock [$trunk_layers getValue]
}
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.25

# FILL RECORD
# The fill goes back where it was, so that the block keeps its decaps, and only the spans that repair freed or half
# covered get plain fillers.
proc fill_record {} {
    set record {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend record [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $record
}

proc place_filler {name master x y orient} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "filler $name could not be made: the name is taken"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Standard cells and fill are one row high, so each span is checked against the changed cells of its own row.
proc restore_fill {fill cells changed} {
    global kit
    set db [ord::get_db]
    set occupied [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }

    # Old fill that no changed cell touches, and the spans left to fill
    set restored 0
    set spans {}
    foreach entry $fill {
        lassign $entry name master_name x y orient
        set master [$db findMaster $master_name]
        set x_end [expr {$x + [$master getWidth]}]
        set clear 1
        if {[dict exists $occupied $y]} {
            foreach box [dict get $occupied $y] {
                if {[lindex $box 0] < $x_end && $x < [lindex $box 1]} {
                    set clear 0
                    break
                }
            }
        }
        if {$clear} {
            place_filler $name $master $x $y $orient
            incr restored
        } else {
            lappend spans [list $x $x_end $y $orient]
        }
    }
    set block [ord::get_db_block]
    set moved [dict create]
    foreach inst $changed {
        dict set moved [$inst getName] 1
    }
    dict for {name cell} $cells {
        if {[dict exists $moved $name] || [$block findInst $name] eq "NULL"} {
            lassign $cell master_name x y orient
            lappend spans [list $x [expr {$x + [[$db findMaster $master_name] getWidth]}] $y $orient]
        }
    }

    # Plain fillers in what the changed cells leave of each span. A database that an ECO already made holds fillers
    # of that ECO, so the names take the first prefix that is free (an ECO on T7e's ECO stopped on a taken name).
    set used [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(ECO\d*_FILLER)_\d+$} [$inst getName] -> taken]} {
            dict set used $taken 1
        }
    }
    set prefix ECO_FILLER
    for {set round 2} {[dict exists $used $prefix]} {incr round} {
        set prefix ECO${round}_FILLER
    }
    set wide [$db findMaster FILLER_ASAP7_75t_$kit(tag)]
    set narrow [$db findMaster FILLERxp5_ASAP7_75t_$kit(tag)]
    set added 0
    foreach span $spans {
        lassign $span left right y orient
        set pieces [list [list $left $right]]
        if {[dict exists $occupied $y]} {
            foreach box [dict get $occupied $y] {
                lassign $box box_left box_right
                set cut {}
                foreach piece $pieces {
                    lassign $piece from to
                    if {$box_right <= $from || $box_left >= $to} {
                        lappend cut $piece
                        continue
                    }
                    if {$box_left > $from} {
                        lappend cut [list $from $box_left]
                    }
                    if {$box_right < $to} {
                        lappend cut [list $box_right $to]
                    }
                }
                set pieces $cut
            }
        }
        foreach piece $pieces {
            lassign $piece x to
            while {$x + [$wide getWidth] <= $to} {
                place_filler ${prefix}_[incr added] $wide $x $y $orient
                incr x [$wide getWidth]
            }
            while {$x + [$narrow getWidth] <= $to} {
                place_filler ${prefix}_[incr added] $narrow $x $y $orient
                incr x [$narrow getWidth]
            }
        }
    }
    return [list $restored $added]
}

extract_modes 6_eco_before
if {$reference_extracted} {
    read_all_modes
}
set fill [fill_record]
remove_fillers
report_modes $out/6_eco_before.rpt

# PLACEMENT RECORD
# Cells that repair leaves alone are locked while the new and resized ones are legalized, so that no neighbour moves.
proc placement_record {} {
    set record [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $record
}

proc changed_insts {record} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $record $name] || [dict get $record $name] ne $now} {
            lappend changed $inst
        }
    }
    return $changed
}

proc lock_unchanged {record status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED LOCKED}} continue
        set name [$inst getName]
        if {![dict exists $record $name]} continue
        if {[dict get $record $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus $status
        }
    }
}

# CONNECTION RECORD
# The pins of every signal and clock net, so that a net that repair joins, splits or empties is routed again even
# where none of its remaining cells changed.
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    lsort $pins
}

proc guide_record {} {
    set record [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set guides [$net getGuides]
        if {[llength $guides]} {
            dict set record [$net getName] [lmap guide $guides {
                set box [$guide getBox]
                list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
            }]
        }
    }
    return $record
}

proc restore_guides {net guides} {
    $net clearGuides
    foreach entry $guides {
        lassign $entry layer via_layer x_min y_min x_max y_max congested jumper term
        set box [odb::Rect]
        $box init $x_min $y_min $x_max $y_max
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $term
    }
}

proc connection_record {} {
    set record [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set record [$net getName] [net_pins $net]
        }
    }
    return $record
}

# REPAIR
# Fill is gone, so that buffers find room. The extracted parasitics stay on every net that repair leaves alone, and a
# net that repair makes or changes is estimated from placement. With no source named, those nets had no wire at all,
# and on T6 the buffers sized so left setup at -117 ps after the route.
set record [placement_record]
est::set_parasitics_src placement

# KEPT GUIDES
# The routed database holds its global route as guides. With eco(incremental) set, the guides of every net are
# recorded here, and after repair every net that repair left alone gets its old guides back over the new global
# route, so that the detailed router draws it again as before. Without it, every net takes the new global route, as
# in the partition's closing ECO (runs P9). At the top, that moved slack and clock slew by 10 to 20 ps on nets that
# repair never touched (design review I12).
set incremental [expr {[info exists eco(incremental)] && $eco(incremental)}]
if {$incremental} {
    set connections [connection_record]
    set guides [guide_record]
}

# CLOCK BALANCE
# Once more on the extraction, with the delay buffers that it adds estimated from placement. A level's ECO script can
# mend its clock nets first, and can leave the balance out with eco(balance) 0.
if {[info procs repair_clock_slew] ne ""} {
    repair_clock_slew
}
if {[file exists flow/$::env(BLOCK)/clock_balance.tcl] && (![info exists eco(balance)] || $eco(balance))} {
    source flow/$::env(BLOCK)/clock_balance.tcl
    balance_clock -extracted
}

set wire_limit [expr {[info exists eco(max_wire_length)] ? [list -max_wire_length $eco(max_wire_length)] : {}}]
release_scan_enable
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin) {*}$wire_limit
hold_scan_enable

repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $eco(hold_margin)
global_connect

# LEGALIZATION
lock_unchanged $record LOCKED
detailed_placement
lock_unchanged $record PLACED
check_placement -verbose

# ROUTE
set touched [dict create]
foreach inst [changed_insts $record] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
# Kept guides: a net keeps its old guides unless one of its cells was added, moved or resized, or its pins changed.
# Two ways that keep the old wires failed on T7f's ECO database (runs T7g). An incremental global route started
# before repair reads the guides and reroutes only the changed nets, but the detailed router routes every net that
# has guides, so with the untouched nets' wires kept it drew them twice (628,077 violations 20% into its first
# pass); with their guides cleared, it stopped with DRT-1231 on a pin of an untouched net. That incremental route
# also stopped with GRT-0703 where the clock balance removed a delay buffer (runs T9). Every signal wire is therefore
# removed, a new global route gives the changed nets their guides, and the others get their old ones back.
# Full: every signal wire is removed, and the block is routed again from a new global route. A block that needs no
# change keeps its wires.
set changed [llength [changed_insts $record]]
set rerouted 0
set violations 0
if {$incremental && $changed} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set name [$net getName]
        if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    pin_access
    global_route -congestion_report_file $out/6_eco_congestion.rpt -verbose
    set kept 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $touched $name] && [dict exists $guides $name]} {
            restore_guides $net [dict get $guides $name]
            incr kept
        }
    }
    puts "old guides restored on $kept nets, new guides on [dict size $touched] changed nets"
    global_connect
} elseif {$changed} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    pin_access
    global_route -congestion_report_file $out/6_eco_congestion.rpt -verbose
    estimate_parasitics -global_routing

    # REPAIR ON THE NEW GLOBAL ROUTE
    # The new route differs from the old one on every net, and without this repair the top's setup fell from +6.4 to
    # -99 ps once routed (runs E7). The repair is the route stage's, with the ECO's margins. The clock is not balanced
    # again here: on T7's ECO the new global route read the taps at 423.9 to 477.6 ps where the extraction just before
    # had them at 397.4 to 418.7, and the seven delay buffers that a balance on it added left setup at -29.1 ps (a port
    # into a clock gate at the band root, which those buffers don't delay) and hold at -12.6 ps once routed (runs T7e).
    release_scan_enable
    repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin) {*}$wire_limit
    hold_scan_enable
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100
    repair_timing -hold -hold_margin $eco(hold_margin)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    global_connect
    set changed [llength [changed_insts $record]]
}

# FILL
lassign [restore_fill $fill $record [changed_insts $record]] restored added
global_connect
check_placement -verbose

# DETAILED ROUTE
# Every cell is joined to the supplies before routing, the tree's don't-touch cells too (global_connect skips them).
# T7's ECO stopped in the router's second pass with DRT-1231 on the output of a delay buffer that pin access had
# given access points. The router's output is kept, and a cell so named is mirrored on its site, which gives its pins
# other access points without moving it, and routed again, at most twice.
if {[info procs clock_supplies] ne ""} {
    clock_supplies
}
proc route_eco {} {
    global out
    for {set attempt 0} {1} {incr attempt} {
        file delete $out/6_eco_drc.rpt
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $out/6_eco_drc.rpt -output_maze $out/6_eco_maze.log -drc_report_iter_step 5 \
                -verbose 1
        } message]
        set text [utl::teeStringEnd]
        if {!$failed} return
        set names [lmap {match name} [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $text] {set name}]
        if {$attempt == 2 || ![llength $names]} {
            error "detailed routing stopped: $message"
        }
        foreach name [lsort -unique $names] {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL"} {
                error "detailed routing stopped: $message on $name, which names no cell"
            }
            set orient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
            puts "WARNING: $name has a pin without access point (DRT-1231), mirrored to $orient and routed again"
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setOrient $orient
            $inst setPlacementStatus $status
        }
        check_placement -verbose
    }
}
if {$rerouted} {
    route_eco
    set handle [open $out/6_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    if {$violations} {
        save_stage 6_eco_failed
        error "detailed routing left $violations violations"
    }
}

# Extraction drops the router's patches, so the database is written ahead of it, and named only once the reports
# stand.
if {[info procs clock_supplies] ne ""} {
    clock_supplies
}
write_db $out/6_eco.odb.tmp

# EXTRACTED TIMING
extract_modes 6_eco
report_modes $out/6_eco.rpt
set lines [list "cells changed or added $changed on [dict size $touched] nets, nets routed again $rerouted" \
    "fill cells restored $restored of [llength $fill], fillers added $added" \
    "detailed route violations $violations" [format "run time %.1f min" [expr {([clock seconds] - $start) / 60.0}]]]
set handle [open $out/6_eco.summary]
set summary [string trim [read $handle]]
close $handle
set handle [open $out/6_eco.rpt a]
puts $handle [join $lines \n]
close $handle
write_summary $out/6_eco.rpt "$summary\n[join $lines \n]"
file rename -force $out/6_eco.odb.tmp $out/6_eco.odb
