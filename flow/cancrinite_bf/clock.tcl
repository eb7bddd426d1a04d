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
# are left out of the tree and hung on their register tree afterwards, as in the partition. Both ports of an SRAM
# share one buffer.
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $design(partition)} continue
    set net [[$inst findITerm rclk] getNet]
    if {[[$inst findITerm wclk] getNet] ne $net} {
        error "[$inst getName] has its two clock pins on different nets"
    }
    lappend srams $inst $net
    foreach pin {rclk wclk} {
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
# Each SRAM gets a leaf-sized buffer fed from the net above the leaf buffer nearest to its clock pins.
set core [$block getCoreArea]
set core_centre [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
foreach {sram net} $srams {
    lassign [centre_of [$sram findITerm rclk]] pin_x pin_y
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
    set pins [list [$sram getName]/rclk [$sram getName]/wclk]
    set pin_objects [concat [get_pins [$sram getName]/rclk] [get_pins [$sram getName]/wclk]]
    if {[llength $pin_objects] != 2} {
        error "clock pins of [$sram getName] not found"
    }
    if {$nearest eq ""} {
        error "no leaf buffer on [$net getName] for [$sram getName]"
    }
    set leaf_net [[$nearest findITerm A] getNet]
    set driver [$leaf_net getFirstOutput]
    set feed [expr {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL" ? \
        [[[$driver getInst] findITerm A] getNet] : $leaf_net}]
    set name [string map {. _ \[ _ \] _} [$sram getName]]_clock
    set x [expr {$pin_x + ($pin_x < $core_centre ? 3.0 : -3.0)}]
    foreach pin $pins {
        connect_pin [$feed getName] $pin
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -net [$feed getName] -load_pins $pin_objects \
        -buffer_cell [[$nearest getMaster] getName] -location [list $x $pin_y] -buffer_name ${name}_buffer \
        -net_name $name]]
    $buffer rename ${name}_buffer
    [[$buffer findITerm Y] getNet] rename $name
    puts [format "%s clocked from %s, above %s %.1f um away" [$sram getName] [$feed getName] \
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
