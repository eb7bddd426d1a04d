set block [ord::get_db_block]

proc centre_of {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

# STORE SRAM CLOCKS
# The tree builder clusters macros apart from the registers and clocks them early, so the store SRAMs' clock pins
# are left out of the tree and hung on their register tree afterwards, as in the partition.
set sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $design(partition)} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        lappend sram_pins $inst $pin $net
        disconnect_pin [$net getName] [$inst getName]/$pin
    }
}

# TREE
# Trunks are estimated and routed on M6 and M7, over the partitions on M7. The layers are kept in the database for
# the routing stage. The partitions' clock pins are macro sinks whose own insertion delay the views carry.
set trunk_layers M6-M7
set_wire_rc -clock -layer M6
set_routing_layers -signal $design(signal_layers) -clock $trunk_layers
odb::dbStringProperty_create $block clock_trunk_layers $trunk_layers
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets -apply_ndr none

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a leaf-sized buffer fed from the net above the leaf buffer nearest to it.
set core [$block getCoreArea]
set core_centre [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
foreach {sram pin net} $sram_pins {
    lassign [centre_of [$sram findITerm $pin]] pin_x pin_y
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
    if {$nearest eq ""} {
        connect_pin [$net getName] [$sram getName]/$pin
        puts "[$sram getName]/$pin back on [$net getName], which has no leaf buffer"
        continue
    }
    set driver [[[$nearest findITerm A] getNet] getFirstOutput]
    set parent [$driver getInst]
    set feed [expr {[$parent findITerm A] ne "NULL" ? [[$parent findITerm A] getNet] : [[$nearest findITerm A] getNet]}]
    set name [string map {. _} [$sram getName]]_${pin}
    set x [expr {$pin_x + ($pin_x < $core_centre ? 3.0 : -3.0)}]
    connect_pin [$feed getName] [$sram getName]/$pin
    set buffer [sta::sta_to_db_inst [insert_buffer -net [$feed getName] -load_pins [get_pins [$sram getName]/$pin] \
        -buffer_cell [[$nearest getMaster] getName] -location [list $x $pin_y] -buffer_name ${name}_buffer \
        -net_name $name]]
    $buffer rename ${name}_buffer
    [[$buffer findITerm Y] getNet] rename $name
    puts [format "%s/%s clocked from %s, above %s %.1f um away" [$sram getName] $pin [$feed getName] \
        [$nearest getName] $nearest_distance]
}
detailed_placement

# TRUNK RULE
create_ndr -name clock_trunk -spacing {M6:M7 *2} -width *1
set trunks 0
foreach net [sta::find_all_clk_nets] {
    if {[is_trunk $net]} {
        $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
        incr trunks
    }
}
puts "clock_trunk rule on $trunks nets"
