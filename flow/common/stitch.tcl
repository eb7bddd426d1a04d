# SCAN STITCHING
# Chains are stitched by location once the cells are placed. A chain is a list of scan flops; its first SI is
# joined to a scan_in port and its last QN drives the scan_out port through a buffer. SI of a flop that is not
# stitched stays on its own D net, as the swap left it.

proc instance_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port that clocks a flop, traced back through clock gates and buffers
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        if {[$cell findITerm GCLK] ne "NULL"} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[$cell findITerm A] ne "NULL" && [$cell findITerm Y] ne "NULL"} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc scan_flops_by_clock {} {
    global kit
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $kit(scan_flop)} continue
        dict lappend flops [clock_source $inst] $inst
    }
    return $flops
}

# The flop that a synchronizer's first stage feeds, through inverters and buffers only
proc second_stage {first} {
    global kit
    set net [[$first findITerm QN] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set cells {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[lsearch -exact $cells [$iterm getInst]] < 0} {
                lappend cells [$iterm getInst]
            }
        }
        if {[llength $cells] != 1} {
            error "synchronizer stage [$first getName] has [llength $cells] loads on [$net getName]"
        }
        set cell [lindex $cells 0]
        if {[[$cell getMaster] getName] eq $kit(scan_flop)} {
            if {[[$cell findITerm D] getNet] ne $net} {
                error "synchronizer stage [$first getName] reaches [$cell getName] other than at D"
            }
            return $cell
        }
        set output [$cell findITerm Y]
        if {$output eq "NULL"} {
            error "synchronizer stage [$first getName] feeds [$cell getName]"
        }
        set net [$output getNet]
    }
    error "no second stage found behind [$first getName]"
}

# ORDER
# The flops are cut into equal groups along the longer side of their spread, and each group is walked in stripes
# across the other side, turning at each stripe's end.
proc order_chains {flops count stripe} {
    set points {}
    foreach inst $flops {
        lassign [instance_centre $inst] x y
        lappend points [list $inst $x $y]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set along_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set cut [expr {$along_x ? 1 : 2}]
    set walk [expr {$along_x ? 2 : 1}]
    set points [lsort -integer -index $cut $points]

    set stripe_dbu [ord::microns_to_dbu $stripe]
    set chains {}
    set total [llength $points]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set group [lrange $points $first $last]
        set base [lindex $group 0 $cut]
        set stripes {}
        foreach point $group {
            dict lappend stripes [expr {([lindex $point $cut] - $base) / $stripe_dbu}] $point
        }
        set order {}
        foreach index [lsort -integer [dict keys $stripes]] {
            set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
            foreach point [lsort -integer $direction -index $walk [dict get $stripes $index]] {
                lappend order [lindex $point 0]
            }
        }
        lappend chains $order
    }
    return $chains
}

# A synchronizer's first stage moves to just ahead of its second stage, so that its output reaches nothing but
# the second stage, in shift mode as in function.
proc keep_synchronizers_paired {chains pattern} {
    set firsts {}
    foreach chain $chains {
        foreach inst $chain {
            if {[string match $pattern [$inst getName]]} {
                dict set firsts [second_stage $inst] $inst
            }
        }
    }
    set paired {}
    foreach chain $chains {
        set order {}
        foreach inst $chain {
            if {[string match $pattern [$inst getName]]} continue
            if {[dict exists $firsts $inst]} {
                lappend order [dict get $firsts $inst]
            }
            lappend order $inst
        }
        lappend paired $order
    }
    return [list $paired [dict size $firsts]]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# STITCH
# chains is a list of {index flops}. Each chain's scan_in must have no loads yet, and its scan_out a tie cell or
# nothing as its driver. A second stage behind its own first stage keeps SI on its D net.
proc stitch_chains {chains buffer_cell first_stages report} {
    global kit
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $buffer_cell]
    set lines {}
    foreach {index flops} $chains {
        set in_net [port_net scan_in\[$index\]]
        if {[llength [$in_net getITerms]]} {
            error "scan_in\[$index\] already has loads"
        }
        set out_net [port_net scan_out\[$index\]]
        foreach iterm [$out_net getITerms] {
            set cell [$iterm getInst]
            if {[[$cell getMaster] getName] ne [lindex $kit(tie_lo) 0]} {
                error "scan_out\[$index\] is driven by [$cell getName]"
            }
            odb::dbInst_destroy $cell
        }

        set previous_net $in_net
        set previous_flop ""
        foreach flop $flops {
            set paired [expr {$previous_flop ne "" && [string match $first_stages [$previous_flop getName]]}]
            if {$paired && [second_stage $previous_flop] ne $flop} {
                error "[$previous_flop getName] is not followed by its second stage"
            }
            if {!$paired} {
                set si [$flop findITerm SI]
                $si disconnect
                $si connect $previous_net
            }
            set previous_net [[$flop findITerm QN] getNet]
            set previous_flop $flop
        }

        set buffer [odb::dbInst_create $block $buffer_master scan_out_${index}_buffer]
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm Y] connect $out_net
        set pin [[lindex [[$block findBTerm scan_out\[$index\]] getBPins] 0] getBBox]
        $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
        $buffer setPlacementStatus PLACED
    }
    write_chain_report [lmap {index flops} $chains { set index }] $report
}

# TRACE
# Follows a chain from its scan_in port to a scan_out port. From each flop's QN the next SI pin or output port is
# searched through inverters and buffers, the way repair and synthesis leave them. Returns the flops in order, the
# inverting cells passed and the end reached.
proc scan_successors {net depth inversions} {
    global kit
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$cell getMaster] getName]
        if {$master eq $kit(scan_flop) && $pin eq "SI"} {
            lappend found [list flop $cell $inversions]
        } elseif {$depth < 64 && ([string match INV* $master] || [string match BUF* $master])} {
            set output [[$cell findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_successors $output [expr {$depth + 1}] \
                    [expr {$inversions + [string match INV* $master]}]]
            }
        }
    }
    return $found
}

proc trace_chain {index} {
    set net [port_net scan_in\[$index\]]
    set flops {}
    set inversions 0
    while {[llength $flops] <= 100000} {
        set found [scan_successors $net 0 0]
        if {[llength $found] != 1} {
            return [list $flops $inversions "[llength $found] successors of [$net getName]"]
        }
        lassign [lindex $found 0] kind target passed
        incr inversions $passed
        if {$kind eq "port"} {
            return [list $flops $inversions $target]
        }
        if {[lsearch -exact $flops $target] >= 0} {
            return [list $flops $inversions "loop at [$target getName]"]
        }
        lappend flops $target
        incr inversions
        set net [[$target findITerm QN] getNet]
    }
    return [list $flops $inversions "no end"]
}

proc write_chain_report {indices report} {
    set lines {}
    foreach index $indices {
        lassign [trace_chain $index] flops inversions end
        lappend lines [format "chain %d length %d inversions %d first %s last %s clock %s end %s" $index \
            [llength $flops] $inversions [[lindex $flops 0] getName] [[lindex $flops end] getName] \
            [clock_source [lindex $flops end]] $end]
    }
    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
    return $lines
}

# The block's plan, design(scan_chains), gives the chain indices of each clock port.
proc stitch_design {report} {
    global design
    set by_clock [scan_flops_by_clock]
    foreach clock [dict keys $by_clock] {
        if {![dict exists $design(scan_chains) $clock]} {
            error "[llength [dict get $by_clock $clock]] scan flops clocked from '$clock', which has no chain"
        }
    }
    set chains {}
    set pairs 0
    dict for {clock indices} $design(scan_chains) {
        set ordered [order_chains [dict get $by_clock $clock] [llength $indices] $design(scan_stripe)]
        lassign [keep_synchronizers_paired $ordered $design(synchronizer_first_stage)] ordered paired
        incr pairs $paired
        foreach index $indices flops $ordered {
            lappend chains $index $flops
        }
    }
    set lines [stitch_chains $chains BUFx2_ASAP7_75t_R $design(synchronizer_first_stage) $report]
    lappend lines "synchronizers kept in pairs: $pairs"
    return $lines
}
