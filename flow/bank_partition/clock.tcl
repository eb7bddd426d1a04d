set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc centre_of {iterm} {
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock gates among the loads of a net, known by their GCLK output
proc gates_on {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
            lappend gates [$iterm getInst]
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

# A strong buffer that takes over the given loads of a net, or all of them.
# insert_buffer numbers its names, so the buffer and its new net are renamed.
proc drive {net name x y {loads {}}} {
    global driver_cell
    if {[llength $loads]} {
        set pins {}
        foreach iterm $loads {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] -load_pins $pins \
            -buffer_cell $driver_cell -location [list $x $y] -buffer_name $name -net_name ${name}_clk]]
        [[$buffer findITerm Y] getNet] rename ${name}_clk
    } else {
        set buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] \
            -buffer_cell $driver_cell -location [list $x $y] -buffer_name $name -net_name ${name}_in]]
        [[$buffer findITerm A] getNet] rename ${name}_in
    }
    $buffer rename $name
    return $buffer
}

# A clock net above the final buffer level drives buffers only
proc is_trunk {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [[$iterm getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            return 0
        }
    }
    return 1
}

proc leaf_buffers {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [[$iterm getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[is_trunk [$output getNet]]} {
            lappend leaves {*}[leaf_buffers [$output getNet]]
        } else {
            lappend leaves [$iterm getInst]
        }
    }
    return $leaves
}

# GATES AND SRAMS
set clock_port [$block findBTerm clk]
set root_gate [gates_on [$clock_port getNet]]
if {[llength $root_gate] != 1} {
    error "expected one clock gate on clk, found [llength $root_gate]"
}
set root_net [[$root_gate findITerm GCLK] getNet]
set bank_gates [gates_on $root_net]
if {[llength $bank_gates] != 4} {
    error "expected four bank gates on [$root_net getName], found [llength $bank_gates]"
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}

# SRAM CLOCKS
# The tree builder clusters macros apart from the registers and clocks them
# early, so each SRAM is left out of the tree and hung on its bank's
# register tree afterwards.
set sram_nets {}
foreach sram $srams {
    set net [[$sram findITerm clk] getNet]
    lappend sram_nets $sram $net
    disconnect_pin [$net getName] [$sram getName]/clk
}

# GATES AT THE CLOCK PIN
# The root gate stands in the first row over the clock pin, the bank gates
# in the second, the west banks' gates west of the pin and the east banks'
# east of it. An ICGx1 output slews past 80 ps at about 7 fF, so each gate
# drives one strong buffer beside it that takes its whole load. The root
# gate's own registers get a buffer of their own, which leaves the root net
# with five loads close together. The tree builder leaves a net alone that
# a buffer from its own list drives, so the drivers are of another size.
set driver_cell BUFx12f_ASAP7_75t_L
set core [$block getCoreArea]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set bottom [um [$core yMin]]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set gate_width [um [[$root_gate getMaster] getWidth]]
set driver_width [um [[[ord::get_db] findMaster $driver_cell] getWidth]]
set pitch [expr {$gate_width + $driver_width + 0.5}]

$root_gate setLocation [expr {round(($pin_x - $gate_width) * $units)}] [expr {round($bottom * $units)}]
set fixed [list $root_gate [drive $root_net root_driver $pin_x $bottom]]
set register_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
        lappend register_loads $iterm
    }
}
lappend fixed [drive $root_net root_register_driver [expr {$pin_x + $driver_width + 0.2}] $bottom $register_loads]

foreach gate $bank_gates offset {-2 -1 0 1} {
    set x [expr {$pin_x + $offset * $pitch}]
    set y [expr {$bottom + $row_height}]
    $gate setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    set bank [lindex [split [$gate getName] .] 0]
    lappend fixed $gate [drive [[$gate findITerm GCLK] getNet] ${bank}_clock_driver [expr {$x + $gate_width}] $y]
}

foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus FIRM
}

# TREE
# Trunks are estimated on M5 and routed on M5 and M6. The layers are kept in the database for the routing stage,
# which opens with the block defaults. Each driver's registers get a head buffer at their centre, with repeaters
# evenly spaced on the way from the clock pin, one for each 100 um, and the plan's branch and leaf levels below it.
# The trunk wire is cheap (a repeater net of 50 um read 13 ps of slew at SS), while each buffer level adds about
# 20 ps to the insertion delay that the root gate's enable pays. Every head has as many
# repeaters as the farthest one needs, so that the banks' paths have the same levels. The buffers are LVT, since the
# root gate's enable pays the whole insertion delay and the clock pins must stay well inside the grade's 80 ps.
source flow/common/leaf_tree.tcl
set trunk_layers M5-M6
set_wire_rc -clock -layer M5
set_routing_layers -signal $design(signal_layers) -clock $trunk_layers
odb::dbStringProperty_create $block clock_trunk_layers $trunk_layers

set repeat_distance 100.0
set heads {}
foreach driver [concat root_register_driver [lmap gate $bank_gates {format %s_clock_driver [lindex [split [$gate getName] .] 0]}]] {
    set net [[[$block findInst $driver] findITerm Y] getNet]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set name [regsub {_(clock|register)_driver$|_driver$} $driver {}]
    set head [leaf_tree_buffer ${name}_clock_head $leaf_tree(branch_cell) $net $sinks]
    lappend heads $driver $head $name
}
set repeaters 0
foreach {driver head name} $heads {
    lassign [pin_centre [[$block findInst $driver] findITerm Y]] x0 y0
    lassign [pin_centre [$head findITerm A]] x1 y1
    set distance [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set repeaters [expr {max($repeaters, int(ceil($distance / $repeat_distance)) - 1)}]
}
foreach {driver head name} $heads {
    lassign [pin_centre [[$block findInst $driver] findITerm Y]] x0 y0
    lassign [pin_centre [$head findITerm A]] x1 y1
    set load [$head findITerm A]
    for {set index $repeaters} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        set repeater [leaf_tree_buffer ${name}_clock_repeater_$index $leaf_tree(branch_cell) [$load getNet] [list $load]]
        $repeater setLocation [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
        set load [$repeater findITerm A]
    }
    build_leaf_tree [[$head findITerm Y] getNet] [lmap iterm [[[$head findITerm Y] getNet] getITerms] \
        {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] ${name}_clock
}
puts "clock plan: $repeaters repeaters in front of each of [expr {[llength $heads] / 3}] heads"
detailed_placement

# SRAMS ON THE REGISTER TREE
# Clocked at the leaf level, an SRAM's write data missed hold at FF by up to
# 13 ps and had 170 ps of setup to spare, so each SRAM is clocked one level
# ahead of its registers. Its own buffer, of the leaf size, is fed from the
# net above the leaf buffer nearest its clock pin.
set core_centre [um [expr {([$core xMin] + [$core xMax]) / 2}]]
foreach {sram net} $sram_nets {
    lassign [centre_of [$sram findITerm clk]] pin_x pin_y
    set nearest ""
    set nearest_distance 1e9
    foreach leaf [leaf_buffers $net] {
        lassign [centre_of [$leaf findITerm A]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set parent [[[[$nearest findITerm A] getNet] getFirstOutput] getInst]
    set feed [[$parent findITerm A] getNet]
    set name [lindex [split [$sram getName] .] 0]_sram_clock
    set x [expr {$pin_x + ($pin_x < $core_centre ? 3.0 : -3.0)}]
    connect_pin [$feed getName] [$sram getName]/clk
    set buffer [sta::sta_to_db_inst [insert_buffer -net [$feed getName] -load_pins [get_pins [$sram getName]/clk] \
        -buffer_cell [[$nearest getMaster] getName] -location [list $x $pin_y] -buffer_name ${name}_buffer -net_name $name]]
    $buffer rename ${name}_buffer
    [[$buffer findITerm Y] getNet] rename $name
    puts [format "%s clocked from %s, above %s %.1f um away" [$sram getName] [$feed getName] \
        [$nearest getName] $nearest_distance]
}
detailed_placement

# HEAD BALANCE
# The north banks have the longest way from the pin, so on the placement estimate the banks' registers were 250 to
# 275 ps from the port at SS, and the root group's, which have neither a bank gate nor a bank driver, 187 ps. An early
# head gets delay buffers in front of it, one a round, until it is within half a delay of its target as first
# measured: the latest bank head, and for the root group 40 ps ahead of it. A BUFx4 in front of a head adds about
# 25 ps. Left 87 ps early, the root group's port registers failed sign-off's port skew (run P11); balanced with the
# banks, they moved the root gate's enable to -28.8 ps of setup, and the port path into rst_n_q to -40.6 ps of hold
# at SS, which hold repair left. The tree builder's tree had them about 40 ps early (runs T14).
proc sinks_below {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc mean_arrival {head} {
    set sum 0.0
    set count 0
    foreach iterm [sinks_below [[$head findITerm Y] getNet]] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![get_property $pin is_register_clock]} continue
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set sum [expr {$sum + [dict get $arrival [lindex [dict keys $arrival] 0] ss]}]
        incr count
    }
    sta::time_sta_ui [expr {$sum / $count}]
}

set delay_cell BUFx4_ASAP7_75t_L
set delay_step 25.0
set root_lead 40.0
set_propagated_clock [all_clocks]
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    sta::delays_invalid
    sta::worst_slack_cmd max
    set means {}
    foreach {driver head name} $heads {
        lappend means $name [mean_arrival $head]
    }
    if {$round == 0} {
        set latest [tcl::mathfunc::max {*}[dict values [dict remove $means root]]]
    }
    puts "head balance round $round: [join [lmap {name mean} $means {format "%s %.1f" $name $mean}] {, }] ps at SS"
    set added 0
    foreach {driver head name} $heads {
        set gap [expr {$latest - ($name eq "root" ? $root_lead : 0) - [dict get $means $name]}]
        if {$gap <= $delay_step / 2} continue
        set load [$head findITerm A]
        leaf_tree_buffer ${name}_clock_delay_$round $delay_cell [$load getNet] [list $load]
        incr added
    }
    if {!$added} break
    detailed_placement
}

# TRUNK RULE
# Trunk nets take double spacing on M5 and M6. Double width is off the
# layers' width tables. A trunk here is any clock net whose loads are all
# buffers, inverters or clock gates, with the tree builder's dummy loads
# among them, so that routing keeps every one of them on the pair.
proc above_leaves {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm Y] eq "NULL" && [$inst findITerm GCLK] eq "NULL"} {
            return 0
        }
        incr loads
    }
    expr {$loads > 0}
}

create_ndr -name clock_trunk -spacing {M5:M6 *2} -width *1
set trunks 0
foreach net [sta::find_all_clk_nets] {
    if {[above_leaves $net]} {
        $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
        incr trunks
    }
}
puts "clock_trunk rule on $trunks nets"
