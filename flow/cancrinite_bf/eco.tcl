source flow/cancrinite_bf/stages.tcl

# MARGINS
# A net that repair splits is estimated from placement, and T6's long nets read up to twice the estimate's slew once
# extracted, so slew keeps 20 ps. Setup and hold keep 15 ps for the changed nets' step from estimate to route: with
# every net routed again, repair to 5 ps of hold read -2.5 ps at FF once extracted (runs E8). The ECO holds the wires
# of every net that it leaves alone (flow/common/hold.tcl).
set eco(slew_margin) 20
set eco(cap_margin) 10
set eco(setup_margin) 15
set eco(hold_margin) 15

# PORT REFERENCE
# Every round reads the SDC after the extraction of its input (see flow/common/eco.tcl).
set eco(reference_extracted) 1

# ATTEMPTS
# An attempt after a round's first starts from the first one's repaired database (flow/common/eco.tcl, RESUME).
set eco(resume) 1

# LATER ROUNDS
# The stage runs the ECO in rounds (eco_rounds.sh). Each balance moves taps in steps of 20 to 27 ps and every path
# between two taps with them: T11's first round changed 5 delay buffers and its second 17, and a second round
# without the balance read 8.9 ps better (runs T11). Later rounds therefore keep the clock as routed and mend only its
# slew. The rounds hold every wire that they do not change, so setup keeps the first round's margin: with every net
# routed again, T11 to T14 lost 37 to 46 ps from repair to the routed extraction and later rounds repaired to 40 ps.
# Slew keeps the first round's margin too. Routing every net again, each round had left new slew misses on nets that
# it had made or changed, read at up to 201.2 ps once routed (runs T12), and later rounds repaired slew with a margin
# of 30%. With held wires, T17's first round, at 20%, read no slew miss once routed (worst 145.8 ps against 150 ps),
# and its second round, at 30%, put 398 buffers on 224 nets and ended its setup repair at -23.4 ps from -13.2 ps.
set eco(round) [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco(balance) [expr {$eco(round) <= 1}]

# CLOCK SLEW
# The tree stage of T7 left three kinds of clock net over 80 ps at SS: the root's 240 um of wire to the band root and
# the partitions' head (96 ps), builder nets that drive registers beside their buffers (121 ps), and builder nets with
# 16 buffer loads (78 ps). A buffer at the band centre takes both branches off the root, registers on a builder net
# get a buffer of their own, and a net with many buffer loads is split in two by position.
# T7f, after the second ECO, still had two kinds: a leaf net whose five registers 55 um from its buffer read 72.5 ps
# at TT against sign-off's 60 ps, beside six near ones at 25 ps, and a net with one buffer load 104 um away (84.4 ps
# at SS). A buffer load more than 60 um away now gets a repeater halfway; the two heads' nets, 97 um to each side,
# are of that kind. Registers alone on a net are split in two by position, and registers beside buffers in two groups
# more than 20 um apart get a buffer each, each buffer at its group's centre.
# Sign-off judges 60 ps at TT, which T7f's nets read at about 0.9 of their SS slew, so a net is mended from 60 ps at
# SS. The taps are balanced afterwards.
set eco(clock_slew) 60
set eco(repeater_distance) 60
set eco(cluster_gap) 20

proc clock_slew_buffer {name loads cell {location ""}} {
    if {$location eq ""} {
        set x 0
        set y 0
        foreach iterm $loads {
            set box [$iterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
        }
        set location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
    }
    set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set kept [lmap iterm $loads {expr {[[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : [continue]}}]
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -load_pins $pins -buffer_cell $cell -location $location \
        -buffer_name $name -net_name ${name}_net]]
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    $buffer rename $name
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    puts [format "clock slew buffer %s (%s) at %s for %d loads" $name $cell $location [llength $loads]]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Loads split in two at the widest gap along the axis of their larger spread, with that gap in um.
proc split_by_position {loads} {
    set xs [lmap iterm $loads {lindex [iterm_centre $iterm] 0}]
    set ys [lmap iterm $loads {lindex [iterm_centre $iterm] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [iterm_centre $iterm] $axis]}]]
    set split 1
    set widest 0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index 1] - [lindex $sorted [expr {$index - 1}] 1]}]
        if {$gap > $widest} {
            set widest $gap
            set split $index
        }
    }
    list [lmap entry [lrange $sorted 0 [expr {$split - 1}]] {lindex $entry 0}] \
        [lmap entry [lrange $sorted $split end] {lindex $entry 0}] [ord::dbu_to_microns [expr {round($widest)}]]
}

# A free name for the next slew buffer: an ECO on an ECO's database finds the first one's names taken.
proc next_slew_name {} {
    global slew_index
    set block [ord::get_db_block]
    while {[$block findInst clock_slew_$slew_index] ne "NULL"} {
        incr slew_index
    }
    set name clock_slew_$slew_index
    incr slew_index
    return $name
}

proc repair_clock_slew {} {
    global eco slew_index
    set block [ord::get_db_block]
    set root_net [$block findNet clock_root_net]
    if {$root_net ne "NULL" && [$block findInst clock_centre] eq "NULL"} {
        set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        clock_slew_buffer clock_centre $loads BUFx24_ASAP7_75t_L
    }
    set slew_index 0
    set added 0
    set far [expr {[ord::microns_to_dbu $eco(repeater_distance)]}]
    # One pass: a net that a buffer of this pass splits keeps reading its old extraction, so a second pass split
    # such a net again (a probe on T9b's database put two more buffers under a new one of 3 loads) or warned of a
    # slew that was gone (T7g).
    for {set pass 0} {$pass < 1} {incr pass} {
        sta::delays_invalid
        set before $added
        foreach net [sta::find_all_clk_nets] {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            set slew 0
            foreach iterm $loads {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
            if {$slew <= $eco(clock_slew)} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [iterm_centre $driver] driver_x driver_y
            set registers {}
            set buffers {}
            foreach iterm $loads {
                if {[[$iterm getInst] findITerm Y] ne "NULL"} {
                    lappend buffers $iterm
                } else {
                    lappend registers $iterm
                }
            }
            if {[llength $registers] && [llength $buffers]} {
                # Registers in two groups far apart get a buffer each, since one at their centre left both groups
                # 35 um away (T9's ECO, on the store_write_data leaf net).
                lassign [expr {[llength $registers] > 1 ? [split_by_position $registers] : [list $registers {} 0]}] \
                    near far gap
                if {$gap >= $eco(cluster_gap)} {
                    clock_slew_buffer [next_slew_name] $near BUFx8_ASAP7_75t_L
                    clock_slew_buffer [next_slew_name] $far BUFx8_ASAP7_75t_L
                    incr added 2
                } else {
                    clock_slew_buffer [next_slew_name] $registers BUFx8_ASAP7_75t_L
                    incr added
                }
            } elseif {[llength $buffers] > 8} {
                set sorted [lsort -integer -index 1 [lmap iterm $buffers {list $iterm [[$iterm getBBox] xMin]}]]
                set half [expr {[llength $sorted] / 2}]
                foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
                    clock_slew_buffer [next_slew_name] [lmap entry $group {lindex $entry 0}] BUFx12f_ASAP7_75t_L
                    incr added
                }
            } elseif {[llength $buffers]} {
                set mended 0
                foreach iterm $buffers {
                    lassign [iterm_centre $iterm] x y
                    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far} continue
                    set location [list [ord::dbu_to_microns [expr {round(($x + $driver_x) / 2)}]] \
                        [ord::dbu_to_microns [expr {round(($y + $driver_y) / 2)}]]]
                    clock_slew_buffer [next_slew_name] [list $iterm] BUFx12f_ASAP7_75t_L $location
                    incr added
                    incr mended
                }
                if {!$mended} {
                    puts [format "WARNING: clock net %s has %.1f ps of slew at SS and no buffer load beyond %d um" \
                        [$net getName] $slew $eco(repeater_distance)]
                }
            } elseif {[llength $registers] > 1} {
                # Registers alone are split in two by position, each half with a buffer at its centre. Split by
                # distance from the driver, T9b's ECO gave one buffer three registers 50 um to its west and five
                # 30 um to its east, with 76.0 ps at TT.
                lassign [split_by_position $registers] near far gap
                clock_slew_buffer [next_slew_name] $near BUFx8_ASAP7_75t_L
                clock_slew_buffer [next_slew_name] $far BUFx8_ASAP7_75t_L
                incr added 2
            } else {
                puts [format "WARNING: clock net %s has %.1f ps of slew at SS and no load to split" [$net getName] \
                    $slew]
            }
        }
        if {$added == $before} break
    }
    puts "clock slew repair: $added buffers besides the centre"
}

# USEFUL SKEW
# Repair alone left T16's first round at -20.8 ps on its estimates: the credit path from the crossbar into the ingress
# FIFO index (about 1,070 ps of logic), captured on ingress leaves 10 to 29 ps ahead of the registers' mean arrival at
# SS, and res_ready into the egress registers' enable (458 ps from the port, against a budget that counts from that
# mean) (runs T16). A leaf of the clock plan whose registers capture a failing path is moved later by a delay buffer
# in front of its buffer, when every path that those registers launch keeps the step and a margin, every hold check at
# them keeps half the step, and their mean arrival stays within eco(skew_limit) of the registers' mean at SS, and it
# holds no register that the SDC took for the mean. Sign-off allows registers on port paths 5% of the period from the
# mean (58.8 ps), and T14's sign-off read 39.1 ps of port skew, so the limit leaves room for the ports' other
# registers. The hold checks are repaired afterwards with the rest. On T16's routed database one pass moved 46 leaves
# and took setup from -33.6 to -20.9 ps before repair, with hold at FF from +1.7 to -1.4 ps (a probe), so a leaf still
# failing gets a second buffer.
set eco(skew_step) 24
set eco(skew_margin) 10
# T17's second round refused seven egress leaves at +16 to +20 ps from the mean with 40 ps, whose res_ready paths
# stayed at -9 to -13 ps; a BUFx2 in front of a leaf gained a capture 12.7 to 21.3 ps in T16 and T17 (runs T17).
set eco(skew_limit) 50
set eco(skew_passes) 2

proc path_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    get_property [lindex $paths 0] slack
}

# CLOCK GATES
# A clock gate sits at its region's head, about 180 ps ahead of the registers that it clocks, so the setup check of its
# enable has the least time of any path that ends in the region. T17's third round stopped its repair at -6.8 ps on
# the ingress gate's enable, from fp_valid and from the core reset's synchronizer, which no leaf move reaches
# (runs T17). A gate whose enable fails is moved later by a delay buffer in front of its clock pin, which moves every
# register below it with it, on the leaves' terms taken over all of them: every path that they launch keeps the step
# and a margin, every hold check at them and at the gate's enable keeps half the step, the latest of them stays within
# eco(skew_limit) of the registers' mean at SS, and none is the register that the SDC took for the mean.
proc gate_registers {gate} {
    set block [ord::get_db_block]
    set registers {}
    set pending [list [[[$block findInst $gate] findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } elseif {![[$inst getMaster] isBlock] && [$inst findITerm GCLK] eq "NULL"} {
                lappend registers $iterm
            }
        }
    }
    return $registers
}

proc gate_skew {gate capture mean reference tag} {
    global eco
    set block [ord::get_db_block]
    set sinks [gate_registers $gate]
    if {![llength $sinks]} {
        puts "useful skew $tag refused, gate $gate clocks no register"
        return 0
    }
    set latest -1e9
    set clocks {}
    set data {}
    set chosen {}
    # Pins are collected as objects: a list of names would quote the escaped brackets of bus registers again.
    set names [dict create]
    foreach iterm $sinks {
        set latest [expr {max($latest, [clock_arrival_at $iterm ss])}]
        set cell [[$iterm getInst] getName]
        dict set names $cell 1
        lappend clocks [get_pins $cell/[[$iterm getMTerm] getName]]
        foreach pin {D SI} {
            if {[[$iterm getInst] findITerm $pin] ne "NULL"} {
                lappend data [get_pins $cell/$pin]
            }
        }
    }
    foreach key [array names ::clock_arrival::chosen clk,*] {
        set pin [sta::sta_to_db_pin $::clock_arrival::chosen($key)]
        if {$pin ne "NULL" && [dict exists $names [[$pin getInst] getName]]} {
            lappend chosen [[$pin getInst] getName]
        }
    }
    set launch [path_slack -from $clocks -path_delay max -scenes ss]
    set hold [expr {min([path_slack -to $data -path_delay min -scenes {ss ff ss_shift ff_shift}],
                        [path_slack -to [get_pins $gate/ENA] -path_delay min -scenes {ss ff ss_shift ff_shift}])}]
    set offset [expr {$latest - $mean}]
    set line [format "gate %s: %d registers, capture %.1f ps, launch %.1f ps, hold %.1f ps, latest %+.1f ps from the mean" \
        $gate [llength $sinks] $capture $launch $hold $offset]
    if {[llength $chosen] || $launch < $eco(skew_step) + $eco(skew_margin) || $hold < 0.5 * $eco(skew_step)
            || $offset + $eco(skew_step) > $eco(skew_limit)} {
        puts "useful skew $tag refused, $line[expr {[llength $chosen] ? ", holds the reference register $chosen" : ""}]"
        return 0
    }
    puts "useful skew $tag, $line"
    set inst [$block findInst $gate]
    lassign [$inst getLocation] x y
    set name ${gate}_delay_$tag
    foreach letter {{} a b c d e f g h} {
        if {[$block findInst $name$letter] eq "NULL"} break
    }
    set name $name$letter
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set delay [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins $gate/CLK] -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net]]
    $inst setDoNotTouch $kept
    $delay rename $name
    [[$delay findITerm Y] getNet] setSigType CLOCK
    return 1
}

# A gate that cannot move takes the low-threshold twin of its cell, whose enable setup at SS is about 13 ps shorter
# (the kit's Liberty, ICGx1 at RVT and LVT). The twins differ only in their threshold implant, with the same pins and
# obstructions in the kit's LEF, so the gate keeps its wires, and the placement record takes it as unchanged, so
# that none of its nets is routed again. The registers below it move earlier by the twin's shorter clock-to-GCLK
# delay, which the repair after it sees.
proc gate_flavour {gate tag} {
    upvar #0 record record
    set inst [[ord::get_db_block] findInst $gate]
    set master [[$inst getMaster] getName]
    if {![regsub {_R$} $master _L twin_name]} {
        puts "useful skew $tag refused, gate $gate is $master, which has no faster twin"
        return 0
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
        puts "useful skew $tag refused, gate $gate has no $twin_name in the libraries"
        return 0
    }
    $inst swapMaster $twin
    if {[[$inst getMaster] getName] ne $twin_name} {
        error "gate $gate kept $master in place of $twin_name"
    }
    if {[info exists record] && [dict exists $record $gate]} {
        dict set record $gate [list $twin_name {*}[$inst getLocation] [$inst getOrient]]
    }
    puts "useful skew $tag, gate $gate from $master to $twin_name"
    return 1
}

proc eco_useful_skew {} {
    global eco
    if {[info procs delay_in_front] eq ""} {
        source flow/cancrinite_bf/clock_balance.tcl
    }
    for {set pass 0} {$pass < $eco(skew_passes)} {incr pass} {
        if {![skew_pass s$pass]} break
    }
}

proc skew_pass {tag} {
    global eco
    set block [ord::get_db_block]
    sta::delays_invalid
    use_mode func
    set mean [mean_clock_arrival clk ss]
    set failing [dict create]
    set gates [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0 \
            -scenes ss] {
        set inst [[sta::sta_to_db_pin [get_property $path endpoint]] getInst]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
        # A clock gate's enable check (CLOCK GATES below)
        if {[$inst findITerm GCLK] ne "NULL"} {
            set slack [get_property $path slack]
            set name [$inst getName]
            if {![dict exists $gates $name] || $slack < [dict get $gates $name]} {
                dict set gates $name $slack
            }
            continue
        }
        set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$leaf eq "NULL" || ![regexp {^clock_\w+_leaf_\d+$} [[$leaf getInst] getName]]} continue
        set name [[$leaf getInst] getName]
        set slack [get_property $path slack]
        if {![dict exists $failing $name] || $slack < [dict get $failing $name]} {
            dict set failing $name $slack
        }
    }
    # The port budgets count from the register that the SDC took as the mean when it was read, so its leaf stays.
    set reference {}
    foreach key [array names ::clock_arrival::chosen clk,*] {
        set net [[sta::sta_to_db_pin $::clock_arrival::chosen($key)] getNet]
        if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            lappend reference [[[$net getFirstOutput] getInst] getName]
        }
    }
    set moved 0
    set refused 0
    dict for {leaf capture} $failing {
        if {$leaf in $reference} {
            puts "useful skew $tag refused, $leaf holds the port budgets' reference register"
            incr refused
            continue
        }
        set sinks {}
        foreach iterm [[[[$block findInst $leaf] findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
                lappend sinks $iterm
            }
        }
        set arrival 0.0
        set launch 1e9
        set hold 1e9
        foreach iterm $sinks {
            set arrival [expr {$arrival + [clock_arrival_at $iterm ss] / [llength $sinks]}]
            set cell [[$iterm getInst] getName]
            set launch [expr {min($launch, [path_slack -from [get_pins $cell/CLK] -path_delay max -scenes ss])}]
            foreach pin {D SI} {
                set hold [expr {min($hold, [path_slack -to [get_pins $cell/$pin] -path_delay min \
                    -scenes {ss ff ss_shift ff_shift}])}]
            }
        }
        set offset [expr {$arrival - $mean}]
        set line [format "%s: %d registers, capture %.1f ps, launch %.1f ps, hold %.1f ps, %+.1f ps from the mean" \
            $leaf [llength $sinks] $capture $launch $hold $offset]
        if {$launch < $eco(skew_step) + $eco(skew_margin) || $hold < 0.5 * $eco(skew_step)
                || $offset + $eco(skew_step) > $eco(skew_limit)} {
            puts "useful skew $tag refused, $line"
            incr refused
            continue
        }
        puts "useful skew $tag, $line"
        delay_in_front $leaf BUFx2_ASAP7_75t_L $tag
        incr moved
    }
    dict for {gate capture} $gates {
        if {[gate_skew $gate $capture $mean $reference $tag] || [gate_flavour $gate $tag]} {
            incr moved
        } else {
            incr refused
        }
    }
    sta::delays_invalid
    report_checks -path_delay max -scenes ss -group_path_count 5 -format end
    puts [format "useful skew %s: %d leaves moved later, %d refused, registers' mean %.1f ps at SS, setup %.1f ps" \
        $tag $moved $refused $mean [scene_slack ss max]]
    return $moved
}

source flow/common/eco.tcl
