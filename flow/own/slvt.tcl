source flow/own/own.tcl

# Standard cells are the logic cells. Taps, fill, decap and macros carry no
# flavour and are left out.
read_db $::env(DB)
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        error "[$master getName] ([$inst getName]) has no threshold flavour"
    }
    dict incr counts $flavour
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / $cells}]
dict for {flavour count} $counts {
    puts [format "%-4s %6d cells  %5.1f%%" ${flavour}VT $count [expr {100.0 * $count / $cells}]]
}
verdict slvt [expr {$share <= 25.0}] [format "SLVT %.1f%% of %d standard cells (at most 25%%)" $share $cells]
