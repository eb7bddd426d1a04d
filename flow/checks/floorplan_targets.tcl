# Holds a placed database and the flow's settings to the specification's floorplan and scan targets.
# Usage: CHECK_DB=build/BLOCK/STAGE.odb BLOCK=bank_partition openroad -no_init -exit flow/checks/floorplan_targets.tcl
# A miss whose key stands in signoff/pending is reported as open, any other miss fails.

set block_name $::env(BLOCK)
set database $::env(CHECK_DB)
source flow/common/kit.tcl
source flow/$block_name/setup.tcl

# SPECIFICATION TARGETS
# Utilization is counted on the final database; earlier stages lack the tree
# and repair buffers, so a placed stage may lie up to 4 points under it.
set targets(bank_partition) {
    utilization 0.54
    utilization_below 0.04
    utilization_above 0.03
    aspect 2.0
    top_signal_layer M6
    supply_pin_layer M6
    chains 4
    pin_sides {* south}
}
set targets(cancrinite_bf) {
    utilization {}
    aspect {}
    top_signal_layer M7
    supply_pin_layer {}
    chains 21
    channel_max 10.0
    pin_sides {fp_* west res_* east * south}
}
array set target $targets($block_name)

set listed {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*([^#\s:]+)\s+\S} $line -> key]} {
            lappend listed $key
        }
    }
    close $handle
}

set failed 0
proc verdict {name problems} {
    global failed listed block_name
    set key ${block_name}_[string map {" " _} $name]
    if {![llength $problems]} {
        puts "target $name: pass"
    } elseif {$key in $listed} {
        puts "target $name: open, listed as $key"
    } else {
        set failed 1
        puts "target $name: FAIL"
    }
    foreach problem [lrange $problems 0 9] {
        puts "    $problem"
    }
}

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / $units}]
set core_height [expr {[$core dy] / $units}]

proc um {value} {
    global units
    expr {$value / $units}
}

# UTILIZATION AND OUTLINE
# Standard cells, taps and macros over the core, fill and decap left out.
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match *FILLER* [$master getName]] || [string match *DECAP* [$master getName]]} {
        continue
    } else {
        lappend cells $inst
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
set problems {}
if {$target(utilization) ne ""} {
    if {abs($design(utilization) - $target(utilization)) > 1e-6} {
        lappend problems "flow setting $design(utilization), specification $target(utilization)"
    }
    if {$utilization < $target(utilization) - $target(utilization_below) || $utilization > $target(utilization) + $target(utilization_above)} {
        lappend problems [format "placed %.1f%%, specification %.0f%%" [expr {100 * $utilization}] [expr {100 * $target(utilization)}]]
    }
}
puts [format "utilization %.1f%% (%.0f um2 over %.2f x %.2f um)" [expr {100 * $utilization}] $used $core_width $core_height]
verdict utilization $problems

set problems {}
if {$target(aspect) ne ""} {
    set aspect [expr {$core_height / $core_width}]
    if {abs($aspect - $target(aspect)) > 0.01} {
        lappend problems [format "core %.2f x %.2f um is %.3f:1, specification %.1f:1" $core_width $core_height $aspect $target(aspect)]
    }
}
verdict outline $problems

# KEEP-OUTS
# No standard cell, tap aside, lies within a macro's halo.
set halo [expr {round($design(macro_halo) * $units)}]
set problems {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend problems [format "%s at (%.2f %.2f) within %.2f um of %s" [$inst getName] [um [$cell xMin]] [um [$cell yMin]] [um $halo] [$macro getName]]
        }
    }
}
verdict keep-outs $problems

# CHANNELS
# Partitions of the top stand in one row with narrow channels between them.
set problems {}
if {[info exists target(channel_max)]} {
    set boxes {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "bank_partition"} {
            lappend boxes [list [[$macro getBBox] xMin] [[$macro getBBox] xMax] [$macro getName]]
        }
    }
    set boxes [lsort -integer -index 0 $boxes]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        set gap [um [expr {[lindex $right 0] - [lindex $left 1]}]]
        if {$gap > $target(channel_max)} {
            lappend problems [format "%.2f um between %s and %s" $gap [lindex $left 2] [lindex $right 2]]
        }
    }
    if {[llength $boxes] != 4} {
        lappend problems "[llength $boxes] partitions placed, 4 expected"
    }
}
verdict channels $problems

# PIN SIDES
proc side_of {box} {
    global die
    set sides {}
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    return $sides
}
set problems {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    foreach {pattern wanted} $target(pin_sides) {
        if {[string match $pattern $name]} {
            break
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr pins
            if {$wanted ni [side_of $box]} {
                lappend problems "$name on [join [side_of $box] /], wanted $wanted"
            }
        }
    }
}
if {$pins == 0} {
    lappend problems "no placed signal pin"
}
verdict "pin sides" $problems

# MACRO ORIENTATION
# A macro's signal pins face the logic that uses them: a partition's face the
# band under it, an SRAM's face the core's centre line.
set problems {}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach macro $macros {
    set box [$macro getBBox]
    set pins_box {}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set shape [$iterm getBBox]
        if {$pins_box eq ""} {
            set pins_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
            lassign $pins_box x0 y0 x1 y1
            set pins_box [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
                [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
        }
    }
    # The pins lie along one edge, so the narrow side of their extent tells which.
    lassign $pins_box x0 y0 x1 y1
    if {$x1 - $x0 < $y1 - $y0} {
        set facing [expr {$x0 - [$box xMin] < [$box xMax] - $x1 ? "west" : "east"}]
    } else {
        set facing [expr {$y0 - [$box yMin] < [$box yMax] - $y1 ? "south" : "north"}]
    }
    if {[[$macro getMaster] getName] eq "bank_partition"} {
        set wanted south
    } elseif {([$box xMin] + [$box xMax]) / 2.0 < $centre_x} {
        set wanted east
    } else {
        set wanted west
    }
    if {$facing ne $wanted} {
        lappend problems "[$macro getName] [$macro getOrient]: pins face [join $facing /], wanted $wanted"
    }
}
verdict "macro orientation" $problems

# ROUTING LAYERS
# The flow's signal range ends on the level's top layer, and no pin lies above it.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $target(top_signal_layer)] getRoutingLevel]
set problems {}
if {![info exists design(signal_layers)] || [lindex [split $design(signal_layers) -] end] ne $target(top_signal_layer)} {
    lappend problems "flow setting signal_layers [expr {[info exists design(signal_layers)] ? $design(signal_layers) : {missing}}], specification up to $target(top_signal_layer)"
}
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {!$supply && [$layer getRoutingLevel] > $top_level} {
                lappend problems "[$bterm getName] on [$layer getName]"
            }
            if {$supply && $target(supply_pin_layer) ne "" && [$layer getName] ne $target(supply_pin_layer)} {
                lappend problems "supply pin [$bterm getName] on [$layer getName], wanted $target(supply_pin_layer)"
            }
        }
    }
}
verdict "routing layers" $problems

# SCAN CHAINS
# Every flop but the reset synchronizers' is a scan flop, and each chain has
# its own input and output port. Before stitching a flop's scan input is tied
# back to its own data net, and the chains are counted once stitched.
set problems {}
set scan_ins [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set scan_outs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out*}]]
if {$scan_ins != $target(chains) || $scan_outs != $target(chains)} {
    lappend problems "$scan_ins scan inputs and $scan_outs scan outputs, specification $target(chains) chains"
}
set plain 0
set scan 0
set stitched 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match ASYNC_DFF* $master]} {
        if {![string match *reset_sync* [$inst getName]]} {
            incr plain
            lappend problems "[$inst getName] is a plain $master"
        }
    } elseif {[string match SDF* $master]} {
        incr scan
        set si [$inst findITerm SI]
        set d [$inst findITerm D]
        if {[$si getNet] ne "NULL" && [$si getNet] ne [$d getNet]} {
            incr stitched
        }
    }
}
puts "scan flops $scan, plain flops outside reset synchronizers $plain, stitched $stitched"
if {$stitched == 0} {
    puts "    chains are not stitched in this database, so only ports and flop types were held to the targets"
}
verdict "scan chains" $problems

exit $failed
