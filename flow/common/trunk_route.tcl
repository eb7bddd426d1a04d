source flow/common/hold.tcl

# CLOCK TRUNKS
# A clock net whose every load is a buffer, an inverter, a clock gate or a partition's clock pin lies above the final
# buffer level, and is routed on its layer pair before any other net.
proc clock_trunk_nets {} {
    set trunks {}
    foreach net [sta::find_all_clk_nets] {
        set loads 0
        set passing 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]
                || ([info exists ::design(partition)] && [$master getName] eq $::design(partition))} {
                incr passing
            }
        }
        if {$loads && $passing == $loads} {
            lappend trunks $net
        }
    }
    return $trunks
}

# TRUNKS FIRST
# The trunk nets are routed alone, along their own guides, while every other signal net is hidden from the routers:
# one with wires is held, one without is marked special with its guides put aside. The trunks are then held, so that
# the routes of the other nets find them as fixed shapes and cannot move them, and the other nets come back with
# their guides. Pin access must have run before, with every net regular and every wire in place (see
# flow/common/eco.tcl). The trunks stay held until hold::release.
proc route_trunks_first {trunks drc_report} {
    set block [ord::get_db_block]
    set routed [dict create]
    foreach net $trunks {
        dict set routed [$net getName] 1
    }

    set hidden {}
    set with_wires {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $routed [$net getName]]} continue
        if {[$net getWire] ne "NULL"} {
            lappend with_wires $net
            continue
        }
        lappend hidden [list $net [guide_boxes $net]]
        $net clearGuides
        $net setSpecial
    }
    hold::hold_nets $with_wires
    puts "trunks first: [llength $trunks] trunk nets, [llength $hidden] nets hidden, [llength $with_wires] held"

    # The trunks get a global route of their own on the pair. The block's global route gave a third of the top's
    # trunks guides on M4 and M5 away from their pins (runs T15).
    # A few gcells of the pair can overflow where trunks meet at pins (5 on T16's top, at 1.45% usage), and the
    # detailed router clears them, so the pass goes on and the route's violation count judges the result.
    set pair [[odb::dbStringProperty_find $block clock_trunk_layers] getValue]
    set_routing_layers -signal $pair -clock $pair
    global_route -verbose -allow_congestion
    set_routing_layers -signal $::design(signal_layers) -clock $pair

    file delete $drc_report
    detailed_route -output_drc $drc_report -verbose 1 -no_pin_access

    foreach entry $hidden {
        lassign $entry net guides
        $net clearSpecial
        restore_guide_boxes $net $guides
    }
    hold::hold_nets $trunks
}

proc guide_boxes {net} {
    lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
    }
}

proc restore_guide_boxes {net guides} {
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
