source flow/common/modes.tcl
source flow/common/hold.tcl

set start [clock seconds]
# RESUME
# A level can set eco(resume): an attempt after the first (eco_rounds.sh) then starts from the database that the
# first attempt wrote after repair, legalization and fill, with the nets that it changed, and routes again with the
# cells that the attempts before it named (ACCESS). Each attempt at the top otherwise repeated about 12 minutes of
# extraction and repair that came out the same (runs T16).
set resume [expr {[info exists eco(resume)] && $eco(resume) && [file exists $out/6_eco_access.txt]
                  && [file exists $out/6_eco_placed.odb] && [file exists $out/6_eco_placed.tcl]}]
open_modes [expr {$resume ? "$out/6_eco_placed.odb" : "$out/6_routed.odb"}]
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
# The extraction of a database file runs in a session of its own (flow/common/extract.tcl), and is read for every
# scene, so that fast hold is timed on its own annotation in both modes.
proc extract_modes {name db} {
    global kit out mode_scenes
    if {[catch {exec env EXTRACT_DB=$db EXTRACT_RULES=$kit(platform)/rcx_patterns.rules EXTRACT_SPEF=$out/$name.spef \
            [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}] -no_init -threads $::env(NUM_THREADS) -exit flow/common/extract.tcl > $out/$name.extract.log 2>@1} \
            message]} {
        error "extraction of $db failed, see $out/$name.extract.log: $message"
    }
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

# ACCESS
# A pin that pin access gives an access point can still find it covered by a held wire, which stops the detailed
# route with DRT-1231 (a trial on T14's routed top), a new wire can be left in violation beside a held one that the
# router cannot move (8 on M2 in a partition trial), and a second pin access in the same session stops with DRT-0300.
# The round is then run again (eco_rounds.sh) with the cells at those places named, whose nets and whose
# neighbours' nets within 1 um are routed again with the changed ones. A clock trunk net is left held unless the
# round changed it: routed again among the signal nets, trunks left their layer pair. In T19's first round two
# collector branches went from 4.6 and 3.9 um to 42.1 and 82.9 um off M6-M7, and the first from 62.7 to 96.0 ps at
# SS, on the launch side of the worst path.
proc trunk_net {net} {
    if {[$net getSigType] ne "CLOCK"} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
            return 0
        }
    }
    expr {$loads > 0}
}

proc free_access_neighbours {touched} {
    global out
    set block [ord::get_db_block]
    if {[file exists $out/6_eco_access.txt]} {
        set handle [open $out/6_eco_access.txt]
        set names [split [string trim [read $handle]] \n]
        close $handle
        set margin [ord::microns_to_dbu 1.0]
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "$out/6_eco_access.txt names $name, which is no cell"
            }
            set box [$inst getBBox]
            foreach other [$block getInsts] {
                set other_box [$other getBBox]
                if {[$other_box xMin] > [$box xMax] + $margin || [$other_box xMax] < [$box xMin] - $margin
                        || [$other_box yMin] > [$box yMax] + $margin || [$other_box yMax] < [$box yMin] - $margin} continue
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![trunk_net $net]} {
                        dict set touched [$net getName] $net
                    }
                }
            }
        }
        puts "[llength $names] cells from an earlier attempt routed again with their neighbours' nets"
    }
    return $touched
}
if {$resume} {
    foreach scene [concat {*}[dict values $mode_scenes]] {
        read_spef -corner $scene $out/6_eco_before.spef
    }
    if {$reference_extracted} {
        read_all_modes
    }
} else {
extract_modes 6_eco_before $out/6_routed.odb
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

set connections [connection_record]

# ROUTE ONLY
# With ECO_ROUTE_ONLY=1 a round changes no cell: it routes again only the nets of the cells that its access list
# names (ACCESS), as when sign-off reads spacing misses between a round's new wires and held ones (runs T18).
set route_only [expr {[info exists ::env(ECO_ROUTE_ONLY)] && $::env(ECO_ROUTE_ONLY)}]
if {$route_only} {
    puts "route only: no clock, slew or timing repair in this round"
} else {
    # CLOCK BALANCE
    # Once more on the extraction, with the delay buffers that it adds estimated from placement. A level's ECO script
    # can mend its clock nets first, and can leave the balance out with eco(balance) 0.
    if {[info procs repair_clock_slew] ne ""} {
        repair_clock_slew
    }
    if {[file exists flow/$::env(BLOCK)/clock_balance.tcl] && (![info exists eco(balance)] || $eco(balance))} {
        source flow/$::env(BLOCK)/clock_balance.tcl
        balance_clock -extracted
    }
    # A level's ECO script can move clock leaves for useful skew after the balance.
    if {[info procs eco_useful_skew] ne ""} {
        eco_useful_skew
    }

    set wire_limit [expr {[info exists eco(max_wire_length)] ? [list -max_wire_length $eco(max_wire_length)] : {}}]
    release_scan_enable
    repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin) {*}$wire_limit
    hold_scan_enable

    repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100
    repair_timing -hold -hold_margin $eco(hold_margin)
}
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
# Every net that repair left alone keeps its routed wires. They are held as special wires (flow/common/hold.tcl), so
# that the global and detailed routers see them as fixed shapes and route only the changed nets, and they get their
# recorded wires back after the detailed route. A net is changed when one of its cells was added, moved or resized,
# or its pins changed. Four ways of keeping the old wires through the guides failed (design review I13), and routing
# every net again moved setup by up to 60 ps a round (runs T14).
set changed [llength [changed_insts $record]]
set held 0
set violations 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
# Cells named by earlier attempts (ACCESS)
set touched [free_access_neighbours $touched]

# FILL
lassign [restore_fill $fill $record [changed_insts $record]] restored added
global_connect
check_placement -verbose
set fill_count [llength $fill]
if {[info exists eco(resume)] && $eco(resume)} {
    write_db $out/6_eco_placed.odb
    set handle [open $out/6_eco_placed.tcl w]
    puts $handle [list set changed $changed]
    puts $handle [list set restored $restored]
    puts $handle [list set added $added]
    puts $handle [list set fill_count $fill_count]
    puts $handle [list set touched_names [dict keys $touched]]
    close $handle
}
}
# (end of the first attempt's extraction, repair and fill)

if {$resume} {
    source $out/6_eco_placed.tcl
    set touched [dict create]
    foreach name $touched_names {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set touched $name $net
        }
    }
    set touched [free_access_neighbours $touched]
    set held 0
    set violations 0
    puts "resumed from the repaired database of the first attempt, [dict size $touched] nets to route"
}

# HELD WIRES
# The held wires come in after the placement check, which takes their shapes on M1 for blockages over the cells.
# Pin access runs with every net regular and every kept wire in place: the detailed router keeps the design that pin
# access read, so wires taken off for it and put back were not seen (a probe on the partition's routed database
# ended with 3,404 violations), and its own pin access, in a session with held nets, stopped with a segmentation
# fault as it wrote the access points back. The detailed route then takes the access points from the database. The
# changed trunk nets are routed with the other changed nets: routed first, as in the route stage, they left a flop's
# scan pin without its access point for the route after them (DRT-1231, a trial on T14's routed top), and a second
# pin access in the same session stopped with DRT-0300.
if {[dict size $touched]} {
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set kept {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && ![dict exists $touched [$net getName]]
                && [$net getWire] ne "NULL"} {
            lappend kept $net
        }
    }

    # Every cell is joined to the supplies before routing, the tree's don't-touch cells too (global_connect skips
    # them).
    if {[info procs clock_supplies] ne ""} {
        clock_supplies
    }
    pin_access
    set held [hold::hold_nets $kept]
    global_route -congestion_report_file $out/6_eco_congestion.rpt -verbose
    puts "wires held on $held nets, [dict size $touched] changed nets routed again"
    global_connect

    # DETAILED ROUTE
    # Violations beside held wires stop falling after a few passes (T15's first top round held 44 to 46 from its
    # fourth pass on, the partition's 1 to 8 from its fourth), and the router's stubborn-tile passes, from the fifth,
    # took that top round from 13 to 40 GB until it was killed out of memory. The route therefore ends after five
    # passes, and the round runs again with the cells at the violations freed (ACCESS).
    file delete $out/6_eco_drc.rpt
    detailed_route -output_drc $out/6_eco_drc.rpt -output_maze $out/6_eco_maze.log -drc_report_iter_step 5 \
        -verbose 1 -no_pin_access -droute_end_iter 5
    puts "held wires released on [hold::release] nets"
    set handle [open $out/6_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    if {$violations} {
        # The cells within 1 um of each violation, for the next attempt (eco_rounds.sh)
        set handle [open $out/6_eco_drc.rpt]
        set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $handle]]
        close $handle
        set near [dict create]
        foreach {match x0 y0 x1 y1} $boxes {
            set x0 [ord::microns_to_dbu [expr {$x0 - 1.0}]]
            set y0 [ord::microns_to_dbu [expr {$y0 - 1.0}]]
            set x1 [ord::microns_to_dbu [expr {$x1 + 1.0}]]
            set y1 [ord::microns_to_dbu [expr {$y1 + 1.0}]]
            foreach inst [$block getInsts] {
                set box [$inst getBBox]
                if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] isBlock]} continue
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    dict set near [$inst getName] 1
                }
            }
        }
        set handle [open $out/6_eco_access_next.txt w]
        puts $handle [join [dict keys $near] \n]
        close $handle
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
extract_modes 6_eco $out/6_eco.odb.tmp
report_modes $out/6_eco.rpt
set lines [list "cells changed or added $changed on [dict size $touched] nets, wires held on $held" \
    "fill cells restored $restored of $fill_count, fillers added $added" \
    "detailed route violations $violations" [format "run time %.1f min" [expr {([clock seconds] - $start) / 60.0}]]]
set handle [open $out/6_eco.summary]
set summary [string trim [read $handle]]
close $handle
set handle [open $out/6_eco.rpt a]
puts $handle [join $lines \n]
close $handle
write_summary $out/6_eco.rpt "$summary\n[join $lines \n]"
file rename -force $out/6_eco.odb.tmp $out/6_eco.odb
