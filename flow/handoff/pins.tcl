set database $::env(PINS_DB)
set table $::env(PINS_TABLE)

read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# SIGNAL PINS
# Bits of one bus on one edge and layer make one row, with the position
# along the edge of the first and last bit and their pitch. The size is the
# pin's width by its depth into the die.
set rows [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        error "[$bterm getName] has [llength $pins] pins, expected one box"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [dict create \
        west [expr {$x - [um [$die xMin]]}] east [expr {[um [$die xMax]] - $x}] \
        south [expr {$y - [um [$die yMin]]}] north [expr {[um [$die yMax]] - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    if {[dict get $distances $side] > 1.0} {
        error "[$bterm getName] stands [dict get $distances $side] um inside the $side edge"
    }
    set along [expr {$side in {west east} ? $y : $x}]
    set name [$bterm getName]
    set bit ""
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set bus $name
    }
    set layer [[$box getTechLayer] getName]
    set direction [string tolower [$bterm getIoType]]
    set extents [list [um [$box getDX]] [um [$box getDY]]]
    if {$side in {west east}} {
        set extents [lreverse $extents]
    }
    set size [format "%.3f x %.3f" {*}$extents]
    dict lappend rows [list $bus $direction $side $layer $size] [list $bit $along]
}

proc ranges {bits} {
    set parts {}
    set start ""
    foreach bit [lsort -integer $bits] {
        if {$start eq ""} {
            set start $bit
        } elseif {$bit != $last + 1} {
            lappend parts [expr {$start == $last ? $start : "$start-$last"}]
            set start $bit
        }
        set last $bit
    }
    lappend parts [expr {$start == $last ? $start : "$start-$last"}]
    join $parts ", "
}

set lines {}
dict for {key bits} $rows {
    lassign $key bus direction side layer size
    set sorted [lsort -real -index 1 $bits]
    set first [lindex $sorted 0 1]
    set last [lindex $sorted end 1]
    set pitch ""
    if {[llength $sorted] > 1} {
        set steps {}
        foreach a [lrange $sorted 0 end-1] b [lrange $sorted 1 end] {
            lappend steps [format %.3f [expr {[lindex $b 1] - [lindex $a 1]}]]
        }
        set steps [lsort -unique -real $steps]
        set pitch [lindex $steps 0]
        if {[llength $steps] > 1} {
            append pitch " to [lindex $steps end]"
        }
    }
    set label "``$bus``"
    if {[lindex $bits 0 0] ne ""} {
        set label "``$bus\[[ranges [lmap item $bits {lindex $item 0}]]\]``"
    }
    set span [format %.3f $first]
    if {[llength $sorted] > 1} {
        append span [format " to %.3f" $last]
    }
    lappend lines [list [dict get {west 0 south 1 east 2 north 3} $side] $first $label $direction $side $layer \
        $size [llength $bits] $span $pitch]
}
set lines [lsort -integer -index 0 [lsort -real -index 1 $lines]]

set headings {port direction edge layer "size (um)" pins "position (um)" "pitch (um)"}
set widths [lmap heading $headings {string length $heading}]
foreach line $lines {
    set index 0
    foreach cell [lrange $line 2 end] {
        lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
        incr index
    }
}
proc table_line {widths cells} {
    set parts {}
    foreach width $widths cell $cells {
        lappend parts [format "%-*s" $width $cell]
    }
    string trimright [join $parts "  "]
}
set rule [table_line $widths [lmap width $widths {string repeat = $width}]]
set text [list $rule [table_line $widths $headings] $rule]
foreach line $lines {
    lappend text [table_line $widths [lrange $line 2 end]]
}
lappend text $rule

# SUPPLY PINS
# One line for each net, layer, width and extent, with the shapes' centre lines.
lappend text ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set shapes [dict create]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set vertical [expr {[$box getDX] < [$box getDY]}]
            set width [format %.3f [um [expr {min([$box getDX], [$box getDY])}]]]
            set centre [um [expr {$vertical ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]]
            set span [lmap value [expr {$vertical ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}] {
                format %.2f [um $value]
            }]
            dict lappend shapes [list [[$box getTechLayer] getName] $vertical $width {*}$span] \
                [format %.2f [expr {$centre / 2}]]
        }
    }
    dict for {shape centres} $shapes {
        lassign $shape layer vertical width from to
        set centres [lsort -unique -real $centres]
        set across [expr {$vertical ? "x" : "y"}]
        set along [expr {$vertical ? "y" : "x"}]
        lappend text [format "- %s on %s, %s um wide, %s = %s to %s um, at %s = %s um" [$bterm getName] $layer $width \
            $along $from $to $across [join $centres ", "]]
    }
}
lappend text "" [format "The die is %.3f x %.3f um." [um [$die dx]] [um [$die dy]]]

set handle [open $table w]
puts $handle [join $text \n]
close $handle
