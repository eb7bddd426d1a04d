source flow/own/own.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign [dict get {bank_partition {M5 M6} cancrinite_bf {M6 M7}} $::env(BLOCK)] bottom top
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $bottom] getRoutingLevel]
set highest [[$tech findLayer $top] getRoutingLevel]

# CLOCK TREE
# Walked from the clock ports through buffers, inverters and clock gates. A
# net whose every load is such a cell, or a partition's clock pin, lies above
# the final buffer level and is a trunk. A net that reaches a register or an
# SRAM is a leaf.
proc passes_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]] || [$master getName] eq "bank_partition"}
}

set pending {}
foreach port [dict get {bank_partition {clk} cancrinite_bf {clk apb_clk}} $::env(BLOCK)] {
    lappend pending [[$block findBTerm $port] getNet]
}
set trunks {}
set leaves 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set passing [lmap iterm $loads {expr {[passes_clock $iterm] ? $iterm : [continue]}}]
    if {[llength $loads] && [llength $passing] == [llength $loads]} {
        lappend trunks $net
    } else {
        incr leaves
    }
    foreach iterm $passing {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

if {![llength $trunks]} {
    error "no clock net lies above the final buffer level"
}

# WIRES
# A trunk leaves its pair only in a via stack at one of its own pins, cell
# or port: every via, wire and patch of the stack lies within 0.1 um of the
# pin's box, which allows for the track offsets between the layers and no
# more. Every other shape off the pair counts, however short.
set reach [expr {round(0.1 * $micron)}]
proc at_pin {box pins} {
    global reach
    foreach pin $pins {
        if {[lindex $box 0] >= [$pin xMin] - $reach && [lindex $box 2] <= [$pin xMax] + $reach
            && [lindex $box 1] >= [$pin yMin] - $reach && [lindex $box 3] <= [$pin yMax] + $reach} {
            return 1
        }
    }
    return 0
}

# Wires and vias come from the path iterator, which passes over the
# patches that the detailed router adds for minimum area. Those are read
# from the wire's own records, each at the point before it, and take their
# layers from the decoder in the same order.
proc routed_shapes {net} {
    set shapes {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set step [odb::new_dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                lappend shapes via [$via getBottomLayer] $box 0
            } else {
                lappend shapes wire [$shape getTechLayer] $box [$shape getLength]
            }
        }
    }

    set decoder [odb::new_dbWireDecoder]
    $decoder begin [$net getWire]
    set layers {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_RECT} {
            lappend layers [$decoder getLayer]
        }
    }
    # Record opcodes: 4 and 5 set x and y, and 14 is a rectangle whose four
    # offsets from that point are its own datum and the three that follow.
    set wire [$net getWire]
    set x 0
    set y 0
    set index 0
    for {set i 0} {$i < [$wire length]} {incr i} {
        switch [expr {[$wire getOpcode $i] & 0x1f}] {
            4 {set x [$wire getData $i]}
            5 {set y [$wire getData $i]}
            14 {
                lassign [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}] dx0 dy0 dx1 dy1
                set box [list [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
                    [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
                lappend shapes patch [lindex $layers $index] $box [expr {max(abs($dx1 - $dx0), abs($dy1 - $dy0))}]
                incr index
            }
        }
    }
    if {$index != [llength $layers]} {
        error "[$net getName]: $index patches in the wire records, [llength $layers] in the decoder"
    }
    return $shapes
}

set failed {}
set lengths {}
set total_off 0.0
set total_count 0
set longest {0.0 -}
foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
        error "[$net getName] is not routed"
    }
    set pins [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    set stack 0
    set count 0
    set off 0.0
    foreach {kind layer box length} [routed_shapes $net] {
        set level [$layer getRoutingLevel]
        set length [expr {double($length) / $micron}]
        if {$kind ne "via"} {
            if {![dict exists $lengths [$layer getName]]} {
                dict set lengths [$layer getName] 0.0
            }
            dict set lengths [$layer getName] [expr {[dict get $lengths [$layer getName]] + $length}]
        }
        if {$level >= $lowest && $level <= $highest} continue
        if {$level < $lowest && [at_pin $box $pins]} {
            incr stack
            continue
        }
        incr count
        set off [expr {$off + $length}]
        if {$length >= [lindex $longest 0]} {
            set longest [list $length [$layer getName]]
        }
        puts [format "  %s: %s %.3f um on %s at (%.3f %.3f)" [$net getName] $kind $length [$layer getName] \
            [expr {double([lindex $box 0]) / $micron}] [expr {double([lindex $box 1]) / $micron}]]
    }
    puts [format "%-40s %3d loads  %3d shapes in pin stacks  %3d shapes, %6.3f um off %s-%s" [$net getName] \
        [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] \
        $stack $count $off $bottom $top]
    if {$count} {
        lappend failed [$net getName]
        set total_off [expr {$total_off + $off}]
        incr total_count $count
    }
}

set wire [join [lmap layer [lsort [dict keys $lengths]] {format "%s %.1f um" $layer [dict get $lengths $layer]}] {, }]
puts "[llength $trunks] trunk nets, $leaves leaf nets; trunk wire $wire"
verdict trunks [expr {![llength $failed]}] [format "%d shapes, %.2f um of trunk wire off %s-%s outside pin stacks on %d of %d nets, longest %.2f um on %s (none)" \
    $total_count $total_off $bottom $top [llength $failed] [llength $trunks] {*}$longest]
