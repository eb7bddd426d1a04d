source flow/cancrinite_bf/stages.tcl

# MARGINS
# A net that repair splits is estimated from placement, and T6's long nets read up to twice the estimate's slew once
# extracted, so slew keeps 20 ps. The route is drawn again, so setup and hold keep a margin for the change of every
# wire: repair on the new global route to 5 ps of hold read -2.5 ps at FF once extracted (runs E8), and to 10 ps read
# -12.6 ps (runs T7e, with a balance on that route that is now left out), so both keep 15 ps.
set eco(slew_margin) 20
set eco(cap_margin) 10
set eco(setup_margin) 15
set eco(hold_margin) 15

# CLOCK SLEW
# The tree stage of T7 left three kinds of clock net over 80 ps at SS: the root's 240 um of wire to the band root and
# the partitions' head (96 ps), builder nets that drive registers beside their buffers (121 ps), and builder nets with
# 16 buffer loads (78 ps). A buffer at the band centre takes both branches off the root, registers on a builder net
# get a buffer of their own, and a net with many buffer loads is split in two by position. The taps are balanced
# afterwards.
proc clock_slew_buffer {name loads cell} {
    set x 0
    set y 0
    foreach iterm $loads {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
    }
    set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set kept [lmap iterm $loads {expr {[[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : [continue]}}]
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -load_pins $pins -buffer_cell $cell \
        -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
        -buffer_name $name -net_name ${name}_net]]
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    $buffer rename $name
    [[$buffer findITerm Y] getNet] setSigType CLOCK
}

proc repair_clock_slew {} {
    set block [ord::get_db_block]
    set root_net [$block findNet clock_root_net]
    if {$root_net ne "NULL" && [$block findInst clock_centre] eq "NULL"} {
        set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        clock_slew_buffer clock_centre $loads BUFx24_ASAP7_75t_L
    }
    set index 0
    for {set pass 0} {$pass < 3} {incr pass} {
        sta::delays_invalid
        set before $index
        foreach net [sta::find_all_clk_nets] {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            set slew 0
            foreach iterm $loads {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
            if {$slew <= 75} continue
            set registers {}
            set buffers {}
            foreach iterm $loads {
                if {[[$iterm getInst] findITerm Y] ne "NULL"} {
                    lappend buffers $iterm
                } else {
                    lappend registers $iterm
                }
            }
            if {[llength $registers] && [llength $buffers]} {
                clock_slew_buffer clock_slew_$index $registers BUFx8_ASAP7_75t_L
                incr index
            } elseif {[llength $buffers] > 8} {
                set sorted [lsort -integer -index 1 [lmap iterm $buffers {list $iterm [[$iterm getBBox] xMin]}]]
                set half [expr {[llength $sorted] / 2}]
                foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
                    clock_slew_buffer clock_slew_$index [lmap entry $group {lindex $entry 0}] BUFx12f_ASAP7_75t_L
                    incr index
                }
            } else {
                puts [format "WARNING: clock net %s has %.1f ps of slew at SS and no load to split" [$net getName] $slew]
            }
        }
        if {$index == $before} break
    }
    puts "clock slew repair: $index buffers besides the centre"
}

source flow/common/eco.tcl
