# CLOCK BALANCE
# The taps of the clock plan are balanced by measurement, after the leaf level is built and again on the global
# route, whose leaf wires came out up to 80 ps slower than the placement estimate. Arrivals are taken as the sign-off's
# port budgets take them, midway between early and late, at SS. An early tap gets a delay buffer in front of it, and
# a late one that has such buffers loses one. The band's repeaters then bring the registers' mean to the partitions'
# pins plus the partitions' own insertion delay, the mean latency of their registers, which the views' session writes
# beside them. The flat analysis then takes its reference near the top's registers as the sign-off of the top does.
proc clock_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc clock_arrival_at {iterm corner} {
    set arrival [::clock_arrival::at_vertex [lindex [[clock_pin $iterm] vertices] 0] rise]
    if {![dict size $arrival]} {
        error "no clock arrival at [get_full_name [clock_pin $iterm]]"
    }
    sta::time_sta_ui [dict get $arrival [lindex [dict keys $arrival] 0] $corner]
}

proc tap_arrival {buffer corner} {
    set block [ord::get_db_block]
    set sum 0
    set count 0
    set pending [list [[[$block findInst $buffer] findITerm Y] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } elseif {[[$inst getMaster] isBlock] || [get_property [clock_pin $iterm] is_register_clock]} {
                set sum [expr {$sum + [clock_arrival_at $iterm $corner]}]
                incr count
            }
        }
    }
    expr {$sum / $count}
}

proc partition_insertion {corner} {
    global design
    set file $design(partition_views)/$design(partition)_$corner.insertion
    if {![file exists $file]} {
        error "no mean register latency of the partition at $corner ($file)"
    }
    set handle [open $file]
    set value [string trim [read $handle]]
    close $handle
    if {![string is double -strict $value]} {
        error "$file holds no number"
    }
    return $value
}

proc clock_instances {pattern} {
    lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        expr {[regexp $pattern [$inst getName]] ? [$inst getName] : [continue]}
    }]
}

# On the global route, the changes of a round are routed incrementally. insert_buffer legalizes its buffer with the
# detailed placer, which stopped the route stage with SIGFPE (in pointOffMacro) when it had not yet run in that
# session (T19). A detailed placement of the legal placement sets it up first, inside the incremental route.
proc begin_changes {source} {
    if {$source eq "-global_routing"} {
        global_route -start_incremental
        detailed_placement
    }
}

proc refresh_parasitics {source} {
    if {$source eq "-placement"} {
        estimate_parasitics -placement
    } elseif {$source eq "-global_routing"} {
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
    sta::delays_invalid
    sta::worst_slack_cmd max
}

# A buffer placed on top of the one that it feeds, named by the stage and round
# The trunk's buffers are don't-touch after the tree stage, which insert_buffer and remove_buffers refuse, so the
# mark is lifted around each change. insert_buffer numbers the name, and the buffer is renamed, except on the global
# route: there the router already holds the design from pin access, keeps the old name, and stopped in detailed
# routing with DRT-1231 on a renamed buffer that, by that name, no longer existed (T7 and its ECO rerun T7e).
proc delay_in_front {buffer cell tag {rename 1}} {
    set block [ord::get_db_block]
    set inst [$block findInst $buffer]
    lassign [$inst getLocation] x y
    set name ${buffer}_delay_$tag
    # A name taken in an earlier stage gets a letter, since insert_buffer would number it and the rename would fail.
    foreach letter {{} a b c d e f g h} {
        if {[$block findInst $name$letter] eq "NULL"} break
    }
    set name $name$letter
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set delay [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins $buffer/A] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net]]
    $inst setDoNotTouch $kept
    if {$rename} {
        $delay rename $name
    }
}

# The neighbours are kept by name, since the removed buffer's own handle is freed.
proc remove_delay {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    set neighbours {}
    foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm Y] getNet] getITerms]] {
        set neighbour [$iterm getInst]
        if {[$neighbour getName] ne $name && [$neighbour isDoNotTouch]} {
            lappend neighbours [$neighbour getName]
            $neighbour setDoNotTouch 0
        }
    }
    remove_buffers $name
    foreach neighbour $neighbours {
        [$block findInst $neighbour] setDoNotTouch 1
    }
}

proc balance_clock {source {tag ""}} {
    global design
    set block [ord::get_db_block]
    if {$tag eq ""} {
        set tag [dict get {-placement p -global_routing g -extracted e} $source]
    }
    set rename [expr {$source ne "-global_routing"}]
    set taps [lmap tap [clock_instances {^clock_(\w+_tap_\d|store_tap)$}] {
        expr {[string match clock_partition_* $tap] ? [continue] : $tap}
    }]
    if {![llength $taps]} {
        puts "WARNING: no clock taps of the clock plan, nothing balanced"
        return
    }
    sta::delays_invalid
    sta::worst_slack_cmd max

    # TAPS
    # The target is the latest tap that has no delay buffer, so that delay added in one round or stage can be taken
    # out again in a later one.
    set target ""
    for {set round 0} {$round < 10} {incr round} {
        set arrivals [lmap tap $taps {tap_arrival $tap ss}]
        if {$target eq ""} {
            set target 0
            foreach tap $taps time $arrivals {
                if {![llength [clock_instances "^${tap}_delay_\\w+$"]]} {
                    set target [expr {max($target, $time)}]
                }
            }
        }
        set changed 0
        begin_changes $source
        foreach tap $taps time $arrivals {
            set delays [clock_instances "^${tap}_delay_\\w+$"]
            if {$time > $target + 12 && [llength $delays]} {
                remove_delay [lindex $delays end]
                incr changed
            } elseif {$time < $target - 12} {
                delay_in_front $tap [expr {$target - $time > 35 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}] \
                    $tag$round $rename
                incr changed
            }
        }
        puts [format "balance %s round %d: taps %.1f to %.1f ps at SS against %.1f ps, %d delay buffers changed" $tag \
            $round [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target $changed]
        refresh_parasitics $source
        if {!$changed} break
    }

    # PARTITIONS
    set partition_pin [[$block findInst clock_partition_tap_0] findITerm Y]
    set partition_pin [lindex [lmap iterm [[$partition_pin getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    # A BUFx4 moves the gap by about 28 ps and a BUFx2 by about 24 ps, so a gap of 15 to 30 ps swung between signs
    # with the first (T7, +-15.5 ps), and one under 15 ps is left as it is. A gap of 15 to 30 ps gets a BUFx2 on the
    # late side, and a larger one first loses a delay buffer of the early side. The loop stops when a round leaves
    # the gap no smaller.
    set insertion [partition_insertion ss]
    set last_gap ""
    for {set round 0} {$round < 8} {incr round} {
        set pins [clock_arrival_at $partition_pin ss]
        set registers [mean_clock_arrival clk ss]
        set gap [expr {$registers - $pins - $insertion}]
        puts [format "balance %s partitions round %d: registers %.1f ps, partition pins %.1f ps plus %.1f ps inside" \
            $tag $round $registers $pins $insertion]
        if {abs($gap) < 15 || ($last_gap ne "" && abs($gap) >= abs($last_gap))} break
        set last_gap $gap
        begin_changes $source
        set late_side [expr {$gap < 0 ? "band_root" : "partition_head"}]
        set early_side [expr {$gap < 0 ? "partition_head" : "band_root"}]
        set undo [clock_instances "^clock_${early_side}_delay_\\w+$"]
        if {abs($gap) > 30 && [llength $undo]} {
            remove_delay [lindex $undo end]
        } else {
            delay_in_front clock_$late_side [expr {abs($gap) > 30 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}] \
                $tag$round $rename
        }
        refresh_parasitics $source
    }
    puts [format "balance %s at FF: registers %.1f ps, partition pins %.1f ps plus %.1f ps inside" $tag \
        [mean_clock_arrival clk ff] [clock_arrival_at $partition_pin ff] [partition_insertion ff]]

    # On the global route, repair_design stopped with EST-0104 after the supplies were joined here, so the route
    # stage's own global_connect joins the new delay buffers, and the ECO joins the rest before it writes.
    if {$source eq "-placement"} {
        clock_supplies
    } elseif {$source eq "-global_routing"} {
        estimate_parasitics -global_routing
    }
}

# global_connect leaves don't-touch cells alone, so the mark is lifted while the tree's cells are joined to the
# supplies, and set on every one of them afterwards. The ECO calls this before it writes its database.
proc clock_supplies {} {
    set cells [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match clock_* [$inst getName]] ? $inst : [continue]}
    }]
    foreach inst $cells {
        $inst setDoNotTouch 0
    }
    global_connect
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
}
