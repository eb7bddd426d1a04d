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
# A trunk's wire below its layer pair is a pin access when it lies wholly
# within 0.5 um of a pin of the net. Every other wire off the pair fails.
set reach [expr {round(0.5 * $micron)}]
proc near_pin {shape pins} {
    global reach
    foreach box $pins {
        if {[$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach
            && [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach} {
            return 1
        }
    }
    return 0
}

set failed {}
set lengths {}
set total_off 0.0
set longest {0.0 -}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set step [odb::new_dbWirePathShape]
foreach net $trunks {
    set pins [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    set off 0.0
    set access 0.0
    if {[$net getWire] eq "NULL"} {
        error "[$net getName] is not routed"
    }
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            set length [expr {double([$shape getLength]) / $micron}]
            if {![dict exists $lengths [$layer getName]]} {
                dict set lengths [$layer getName] 0.0
            }
            dict set lengths [$layer getName] [expr {[dict get $lengths [$layer getName]] + $length}]
            set level [$layer getRoutingLevel]
            if {$level >= $lowest && $level <= $highest} continue
            if {$level < $lowest && [near_pin $shape $pins]} {
                set access [expr {$access + $length}]
            } else {
                set off [expr {$off + $length}]
                if {$length > [lindex $longest 0]} {
                    set longest [list $length [$layer getName]]
                }
                puts [format "  %s: %.2f um on %s at (%.2f %.2f)" [$net getName] $length [$layer getName] \
                    [expr {double([$shape xMin]) / $micron}] [expr {double([$shape yMin]) / $micron}]]
            }
        }
    }
    puts [format "%-40s %3d loads  %6.2f um at pins  %6.2f um off %s-%s" [$net getName] \
        [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] $access $off $bottom $top]
    if {$off > 0} {
        lappend failed [$net getName]
        set total_off [expr {$total_off + $off}]
    }
}

set wire [join [lmap layer [lsort [dict keys $lengths]] {format "%s %.1f um" $layer [dict get $lengths $layer]}] {, }]
puts "[llength $trunks] trunk nets, $leaves leaf nets; trunk wire $wire"
verdict trunks [expr {![llength $failed]}] [format "%.2f um of trunk wire off %s-%s on %d of %d nets, longest %.2f um on %s (0 um)" \
    $total_off $bottom $top [llength $failed] [llength $trunks] {*}$longest]
