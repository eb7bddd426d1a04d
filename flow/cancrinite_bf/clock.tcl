source flow/cancrinite_bf/clock_balance.tcl
set block [ord::get_db_block]
set buffer_cell BUFx16f_ASAP7_75t_L
set head_cell BUFx24_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L

proc centre_of {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TREE BUFFERS
# A buffer is placed with its centre at the point given, and drives a net of its own name with _net appended. The
# tree's nets are marked as clock nets, so that the global router gives the trunks the clock layers. Loads are
# database pins, taken off the nets that they were on.
proc tree_buffer {name cell x y input loads} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [ord::microns_to_dbu [expr {$x - [ord::dbu_to_microns [$master getWidth]] / 2}]] \
        [ord::microns_to_dbu [expr {$y - [ord::dbu_to_microns [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$block findNet $input]
    [$inst findITerm Y] connect $net
    move_loads $loads $net
    return ${name}_net
}

proc move_loads {loads net} {
    foreach iterm $loads {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

# FLOORPLAN POINTS
# The trunk's taps stand below the four partition clock pins, which divide the band into four regions of about
# 98 um. Its branch points lie midway between them, and the band root at the centre, so that every branch of a level
# has the same wire.
set core [$block getCoreArea]
set band_top [ord::dbu_to_microns [[[lindex [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $design(partition) ? [list [$inst getName] $inst] : [continue]}
}]] 0 1] getBBox] yMin]]
set band_bottom [ord::dbu_to_microns [$core yMin]]

set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $design(partition)} {
        lappend partition_pins [list [lindex [centre_of [$inst findITerm clk]] 0] [$inst findITerm clk]]
    }
}
set partition_pins [lsort -real -index 0 $partition_pins]
set tap_x [lmap entry $partition_pins {lindex $entry 0}]
set branch_x [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}] [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]]
set centre_x [expr {([lindex $branch_x 0] + [lindex $branch_x 1]) / 2}]
set region_edges [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}] $centre_x \
    [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]]

proc region_of {x} {
    global region_edges
    set region 0
    foreach edge $region_edges {
        if {$x >= $edge} {
            incr region
        }
    }
    return $region
}

# SINKS
# Found from the clock port: the partitions' pins, the store SRAMs' pins, the clock gates and the free registers.
# Each clock gate's registers form a gated group.
set clock_net [[$block findBTerm clk] getNet]
set groups [dict create free {}]
set gates {}
set store_pins {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $design(partition)} {
        continue
    } elseif {[[$inst getMaster] isBlock]} {
        lappend store_pins $iterm
    } elseif {[string match ICG* $master]} {
        regexp {u_(\w+)_gate} [$inst getName] -> group
        lappend gates $group $inst
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                dict lappend groups $group $load
            }
        }
    } else {
        dict lappend groups free $iterm
    }
}
if {[llength $partition_pins] != 4 || [llength $store_pins] != 10 || [llength $gates] != 8} {
    error "clock sinks: [llength $partition_pins] partition pins, [llength $store_pins] SRAM pins, [expr {[llength $gates] / 2}] gates"
}

# CLOCK GATES
# The gates stand at the band root, so that the whole tree below a gate stops with its group. Buffers that placement
# put on their enables are taken out, since the enables are buffered again for the new wire after the tree.
set root_x $centre_x
set root_y [expr {($band_bottom + $band_top) / 2}]
foreach {group gate} $gates {
    set enable [[$gate findITerm ENA] getNet]
    set buffers {}
    set driver [[$enable getFirstOutput] getInst]
    while {[string match BUF* [[$driver getMaster] getName]]} {
        lappend buffers [$driver getName]
        set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
}

# ROOT
# A buffer at the clock pin takes the wire off the port. The partitions' branch leaves it first, because the
# partitions' own trees add about 200 ps, and the band's branch runs through a chain of repeaters to the band root.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}
set root_net [tree_buffer clock_root $head_cell $pin_x [expr {$band_bottom + 0.5}] clk {}]

# PARTITION BRANCH
# Each partition's last buffer stands in the top row, under the partition's M5 clock pin, which can only be
# reached on M5 from below.
set partition_y [expr {$band_top - 4.0}]
set head [tree_buffer clock_partition_head $head_cell $centre_x $partition_y $root_net {}]
foreach side {0 1} name {left right} {
    set branch [tree_buffer clock_partition_$name $buffer_cell [lindex $branch_x $side] $partition_y $head {}]
    foreach index [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
        lassign [lindex $partition_pins $index] x pin
        tree_buffer clock_partition_tap_$index $buffer_cell $x [expr {$band_top - 0.2}] $branch [list $pin]
    }
}

# BAND BRANCH
# The band root stands at the centre of the band. The delay that meets the partitions is added in front of it.
set band_root [tree_buffer clock_band_root $buffer_cell $root_x $root_y $root_net {}]

# GROUP TRUNKS
# Every group has the same levels below the band root: its gate, or a buffer for the free registers, a head at the
# centre, a left and a right branch and a tap in each region that holds its registers. Each group's trunk runs along
# the band at the mean height of its registers, kept 3 um from the others.
set taps {}
set used_y {}
foreach group [dict keys $groups] {
    set sinks [dict get $groups $group]
    set by_region [dict create]
    set y_sum 0
    foreach sink $sinks {
        lassign [centre_of $sink] x y
        dict lappend by_region [region_of $x] $sink
        set y_sum [expr {$y_sum + $y}]
    }
    dict for {region members} $by_region {
        if {[llength $members] >= 16} continue
        set nearest ""
        foreach other [dict keys $by_region] {
            if {abs($other - $region) != 1 || [llength [dict get $by_region $other]] < 16} continue
            if {$nearest eq "" || abs($other - $region) < abs($nearest - $region)} {
                set nearest $other
            }
        }
        if {$nearest ne ""} {
            dict lappend by_region $nearest {*}$members
            dict unset by_region $region
        }
    }
    set y [expr {min(max($y_sum / [llength $sinks], $band_bottom + 4), $band_top - 8)}]
    while {[llength [lmap other $used_y {expr {abs($other - $y) < 3.0 ? 1 : [continue]}}]]} {
        set y [expr {$y + 3.0 > $band_top - 8 ? $band_bottom + 4 : $y + 3.0}]
    }
    lappend used_y $y
    if {$group eq "free"} {
        set free_y $y
    }

    if {$group eq "free"} {
        set gate_net [tree_buffer clock_free_gate $buffer_cell $root_x $y $band_root {}]
    } else {
        set gate [dict get $gates $group]
        $gate setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu $y]
        [$gate findITerm CLK] connect [$block findNet $band_root]
        set gate_net [[[$gate findITerm GCLK] getNet] getName]
        foreach load [dict get $groups $group] {
            $load disconnect
        }
    }
    set head [tree_buffer clock_${group}_head $head_cell $root_x $y $gate_net {}]
    foreach side {0 1} name {left right} {
        set regions [list [expr {2 * $side}] [expr {2 * $side + 1}]]
        if {![dict exists $by_region [lindex $regions 0]] && ![dict exists $by_region [lindex $regions 1]]} continue
        set branch [tree_buffer clock_${group}_$name $buffer_cell [lindex $branch_x $side] $y $head {}]
        foreach region $regions {
            if {![dict exists $by_region $region]} continue
            set tap [tree_buffer clock_${group}_tap_$region $buffer_cell [lindex $tap_x $region] $y $branch \
                [dict get $by_region $region]]
            lappend taps $tap
        }
    }
    puts [format "clock group %-9s %5d registers at y %.1f um, regions %s" $group [llength $sinks] $y \
        [join [lmap region [lsort [dict keys $by_region]] {format "%d:%d" $region [llength [dict get $by_region $region]]}]]]
}

# STORE SRAMS
# The SRAMs take a tap of the free group's right branch, and a buffer each beside their clock pins as their leaf
# level, so that they are clocked with the registers that write and read them.
set store_x 0
set store_y 0
foreach pin $store_pins {
    lassign [centre_of $pin] x y
    set store_x [expr {$store_x + $x / [llength $store_pins]}]
    set store_y [expr {$store_y + $y / [llength $store_pins]}]
}
if {[$block findInst clock_free_right] eq "NULL"} {
    tree_buffer clock_free_right $buffer_cell [lindex $branch_x 1] $free_y clock_free_head_net {}
}
set store_tap [tree_buffer clock_store_tap $buffer_cell $store_x $store_y clock_free_right_net {}]
lappend taps $store_tap
set slices [dict create]
foreach pin $store_pins {
    dict lappend slices [[$pin getInst] getName] $pin
}
dict for {name pins} $slices {
    lassign [centre_of [lindex $pins 0]] x y
    set slice [regsub {.*g_slice\\?\[(\d)\\?\].*} $name {\1}]
    tree_buffer clock_store_$slice BUFx12f_ASAP7_75t_L [expr {$x - 3.0}] $y $store_tap $pins
}

# APB CLOCK
set apb_pin [[$block findBTerm apb_clk] getBBox]
set apb_x [ord::dbu_to_microns [expr {([$apb_pin xMin] + [$apb_pin xMax]) / 2}]]
set apb_net [[$block findBTerm apb_clk] getNet]
set apb_loads [lmap iterm [$apb_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set apb_root [tree_buffer clock_apb_root $buffer_cell $apb_x [expr {$band_bottom + 0.5}] apb_clk $apb_loads]
lappend taps $apb_root
global_connect

# The builder moves the driver of each net that it is given to the middle of its sinks. The trunk's buffers are
# legalized and fixed first, so that every branch keeps the wire that it was drawn with.
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# LEAVES
# The plan builds the last levels below each tap itself (flow/common/leaf_tree.tcl), so that every trunk is one of its
# own nets. The store tap already drives the SRAMs' own buffers. With BUFx16f, branches of 16 leaf buffers read up to
# 68.7 ps of slew at SS on the placement estimate, so the top's branches are BUFx24. Trunks are estimated on M6 and M7
# and routed there, the layers being kept in the database for the routing stage.
source flow/common/leaf_tree.tcl
set leaf_tree(branch_cell) BUFx24_ASAP7_75t_L
set trunk_layers M6-M7
set_wire_rc -clock -layer M6
set_routing_layers -signal $design(signal_layers) -clock $trunk_layers
odb::dbStringProperty_create $block clock_trunk_layers $trunk_layers
foreach tap $taps {
    if {$tap eq $store_tap} continue
    set net [$block findNet $tap]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    build_leaf_tree $net $sinks [regsub {_net$} $tap {}]
}
detailed_placement

# BALANCE
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock -placement

# CLOCK PORTS
global_connect
detailed_placement

# DON'T TOUCH
# Timing repair would take the trunk's delay and balance buffers out as buffers on ordinary nets.
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# TRUNK RULE
# A trunk net drives only buffers and clock gates. The plan's trunk nets above its leaf trees are routed with double
# spacing. The branch nets inside the leaf trees are left without it, since they are as many as the tree builder's
# upper nets were, and with the rule on those as well T10's global route needed 30 extra passes (20 minutes), dropped
# it on 11 nets in the band, and its incremental route after the clock balance stopped with GRT-0232 at
# (107.2, 18.2). The nets into the partitions' pins are final levels, 0.3 um long, and a wider rule there left the
# global router with overflow at the pins.
proc is_trunk {net} {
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

create_ndr -name clock_trunk -spacing {M6:M7 *2} -width *1
set trunks 0
foreach net [sta::find_all_clk_nets] {
    set name [$net getName]
    if {[string match clock_* $name] && ![regexp {_branch\d*_\d+_net$} $name] && [is_trunk $net]} {
        $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
        incr trunks
    }
}
puts "clock_trunk rule on $trunks nets"
