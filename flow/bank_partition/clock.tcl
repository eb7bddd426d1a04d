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
# Trunks are estimated on M5 and routed on M5 and M6. The layers are kept in
# the database for the routing stage, which opens with the block defaults.
# The root gate's enable pays the whole insertion delay, so the tree is
# built from LVT buffers, which also keep the clock pins well inside the
# grade's 80 ps. The root net with its five neighbouring loads is left
# unbuffered.
set trunk_layers M5-M6
set_wire_rc -clock -layer M5
set_routing_layers -signal $design(signal_layers) -clock $trunk_layers
odb::dbStringProperty_create $block clock_trunk_layers $trunk_layers
set_cts_config -skip_nets [list [$root_net getName]]
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets -apply_ndr none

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
