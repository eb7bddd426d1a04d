# SDFHx1 has only QN, like DFFHQN, so no output changes polarity. Until the
# chains are stitched, SI is joined to the flop's own D net, so that both
# inputs of the scan mux carry the same data and no SI pin floats.
proc swap_scan_flops {scan_enable} {
    global kit
    set block [ord::get_db_block]
    set scan_master [[ord::get_db] findMaster $kit(scan_flop)]
    set enable [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    set others {}

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match DFFHQN* [$master getName]]} {
            if {[string match {D[FHL]*} [$master getName]]} {
                lappend others [$inst getName]
            }
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect [dict get $nets D]
        incr swapped
    }

    if {[llength $others]} {
        error "flops with no scan twin: [lrange $others 0 9]"
    }
    return $swapped
}
