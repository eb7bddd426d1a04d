# LEAF TREE
# Below each of its taps, the clock plan builds its own last levels: the sinks in clusters of at most leaf_sinks within
# leaf_span, each driven by a leaf buffer at its centre, and the leaf buffers in groups of at most branch_loads within
# branch_span, each driven by a branch buffer at its centre, and so on while a tap would drive more than branch_loads.
# Every tap gets one branch level, however few its sinks, so that small and large taps differ by as few levels as
# can be. With the tree builder below the taps, its upper nets were trunks that no rule of the plan held on the trunk
# pair (runs T14).
set leaf_tree(leaf_sinks) 24
set leaf_tree(leaf_span) 24.0
set leaf_tree(branch_loads) 16
set leaf_tree(branch_span) 60.0
set leaf_tree(leaf_cell) BUFx12f_ASAP7_75t_L
set leaf_tree(branch_cell) BUFx16f_ASAP7_75t_L

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Items {iterm x y} split at the median of their wider spread until each group is small and compact enough.
proc split_items {items count span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $count && max($width, $height) <= [ord::microns_to_dbu $span]} {
        return [list $items]
    }
    if {[llength $items] == 1} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_items [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
        [split_items [lrange $sorted $half end] $count $span]
}

# A buffer of the plan at the centre of its loads, on a net of its own name with _net appended
proc leaf_tree_buffer {name cell input loads} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {[$block findInst $name] ne "NULL"} {
        error "clock plan: the name $name is taken"
    }
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [pin_centre $iterm] load_x load_y
        set x [expr {$x + $load_x / double([llength $loads])}]
        set y [expr {$y + $load_y / double([llength $loads])}]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    return $inst
}

proc build_leaf_tree {tap_net sinks prefix} {
    global leaf_tree
    set items [lmap iterm $sinks {list $iterm {*}[pin_centre $iterm]}]
    set leaves {}
    set index 0
    foreach group [split_items $items $leaf_tree(leaf_sinks) $leaf_tree(leaf_span)] {
        set buffer [leaf_tree_buffer ${prefix}_leaf_[incr index] $leaf_tree(leaf_cell) $tap_net \
            [lmap item $group {lindex $item 0}]]
        lappend leaves [list [$buffer findITerm A] {*}[pin_centre [$buffer findITerm A]]]
    }
    set items $leaves
    set level 0
    set branches 0
    while 1 {
        incr level
        set groups [split_items $items $leaf_tree(branch_loads) $leaf_tree(branch_span)]
        set items {}
        set index 0
        foreach group $groups {
            set name ${prefix}_branch[expr {$level > 1 ? $level : ""}]_[incr index]
            set buffer [leaf_tree_buffer $name $leaf_tree(branch_cell) $tap_net [lmap item $group {lindex $item 0}]]
            lappend items [list [$buffer findITerm A] {*}[pin_centre [$buffer findITerm A]]]
        }
        incr branches [llength $groups]
        if {[llength $groups] <= $leaf_tree(branch_loads)} break
    }
    puts [format "clock plan %s: %d sinks, %d leaf buffers, %d branch buffers in %d levels" $prefix [llength $sinks] \
        [llength $leaves] $branches $level]
    return [list [llength $leaves] $branches $level]
}
