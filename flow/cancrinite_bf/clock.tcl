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

# CLOCK GATES
# Each gate stands beside the logic that drives its enable, and the buffers between them are taken out. A gate is
# clocked about 250 ps ahead of its registers, from which the port budgets count, so a long enable wire, such as
# the 130 um from the ingress enable to its gate, is more than its input path can afford.
proc driving_logic {net buffers_name} {
    upvar $buffers_name buffers
    set driver [[$net getFirstOutput] getInst]
    while {[string match BUF* [[$driver getMaster] getName]]} {
        lappend buffers [$driver getName]
        set driver [[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    return $driver
}

foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set buffers {}
    set driver [driving_logic [[$inst findITerm ENA] getNet] buffers]
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    $inst setLocation {*}[$driver getLocation]
    puts "[$inst getName] placed beside [$driver getName], [llength $buffers] enable buffers removed"
}
detailed_placement

# STORE SRAM CLOCKS
# The tree builder would put the store SRAMs on the partitions' macro tree with no insertion delay of their own, so
# their clock pins are left out of the tree and hung on it afterwards. Both ports of an SRAM share one buffer.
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
# Buffers stand at most 50 um apart on the tree's branches. At the default 100 um, branches across the band drove
# up to 16 leaf buffers with 131 ps of slew at SS.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets -apply_ndr none \
    -distance_between_buffers 50

# SRAMS ON THE REGISTER TREE
# The SRAMs are fed from the partitions' macro tree next to them, through a chain of buffers that brings their clock
# to the registers' mean arrival at SS, and a leaf-sized buffer beside each SRAM. The ungated register tree has no
# leaf within 200 um of them: hung from it, they were clocked 150 ps after the registers and missed hold by 205 ps
# at their data pins. Clocked with the partitions' pins, 230 ps ahead of the registers, their address paths from
# the collector missed setup by 196 ps.
proc arrival_at {pin corner} {
    sta::worst_slack_cmd max
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival clk $corner]} {
        error "no clk arrival at [get_full_name $pin]"
    }
    sta::time_sta_ui [dict get $arrival clk $corner]
}

set sram_x 0
set sram_y 0
set sram_pins {}
foreach {sram net} $srams {
    lassign [centre_of [$sram findITerm rclk]] x y
    set sram_x [expr {$sram_x + 2 * $x / [llength $srams]}]
    set sram_y [expr {$sram_y + 2 * $y / [llength $srams]}]
    lappend sram_pins {*}[get_pins [$sram getName]/rclk] {*}[get_pins [$sram getName]/wclk]
}

set nearest ""
set nearest_distance 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $design(partition)} continue
    lassign [centre_of [$inst findITerm clk]] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $nearest_distance} {
        set nearest [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        set nearest_distance $distance
    }
}
if {$nearest eq "" || [$nearest findITerm A] eq "NULL"} {
    error "no buffer drives the partition clock pin nearest to the store SRAMs"
}
set feed [[$nearest findITerm A] getNet]
foreach pin $sram_pins {
    connect_pin [$feed getName] [get_full_name $pin]
}
set chain [sta::sta_to_db_inst [insert_buffer -net [$feed getName] -load_pins $sram_pins \
    -buffer_cell BUFx4_ASAP7_75t_L -location [list $sram_x $sram_y] -buffer_name store_clock_delay_0 \
    -net_name store_clock_0]]
set chain_net [[$chain findITerm Y] getNet]

set core [$block getCoreArea]
set core_centre [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
foreach {sram net} $srams {
    lassign [centre_of [$sram findITerm rclk]] pin_x pin_y
    set name [string map {\\ {} . _ \[ _ \] _} [$sram getName]]_clock
    set x [expr {$pin_x + ($pin_x < $core_centre ? 3.0 : -3.0)}]
    set pins [concat [get_pins [$sram getName]/rclk] [get_pins [$sram getName]/wclk]]
    set buffer [sta::sta_to_db_inst [insert_buffer -net [$chain_net getName] -load_pins $pins \
        -buffer_cell [[$nearest getMaster] getName] -location [list $x $pin_y] -buffer_name ${name}_buffer \
        -net_name $name]]
    $buffer rename ${name}_buffer
    [[$buffer findITerm Y] getNet] rename $name
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [mean_clock_arrival clk ss]
set stages 1
while {[arrival_at [lindex $sram_pins 0] ss] < $target - 15 && $stages < 16} {
    set chain [sta::sta_to_db_inst [insert_buffer -net [$chain_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list $sram_x $sram_y] -buffer_name store_clock_delay_$stages -net_name store_clock_$stages]]
    set chain_net [[$chain findITerm Y] getNet]
    incr stages
    estimate_parasitics -placement
}
puts [format "store SRAMs clocked from %s above %s, %d delay buffers: %.1f ps at SS against the registers' %.1f ps" \
    [$feed getName] [$nearest getName] $stages [arrival_at [lindex $sram_pins 0] ss] $target]

# CLOCK PORTS
# A buffer beside each clock pin takes the wire to the tree's root off the port. The port's driver saw the whole
# wire, 28 fF and 220 ps of slew at clk.
foreach port {clk apb_clk} {
    set pin [[$block findBTerm $port] getBBox]
    set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [ord::dbu_to_microns [$core yMin]]
    insert_buffer -net $port -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $y] -buffer_name ${port}_port_buffer \
        -net_name ${port}_root
}
global_connect
detailed_placement

# DON'T TOUCH
# Timing repair would take the SRAM clock chain out again as buffers on the SRAMs' launch paths. The supplies are
# joined first, since global_connect leaves don't-touch cells alone.
foreach inst [$block getInsts] {
    if {[regexp {^store_clock_delay_|_clock_buffer$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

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
