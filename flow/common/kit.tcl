set kit(platform) $::env(FLOW_HOME)/platforms/asap7

# Liberty is read from the unzipped run-time copies made by flow/flow.mk
set kit(copies) [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]/lib

# VT FLAVOURS
# The first flavour gives the flops, clock gates and ties, so it stays R.
set kit(vt) [expr {[info exists ::env(VT_FLAVOURS)] && $::env(VT_FLAVOURS) ne "" ? $::env(VT_FLAVOURS) : "R L"}]
set kit(tag) [lindex $kit(vt) 0]

# LEF
set kit(tech_lef) $kit(platform)/lef/asap7_tech_1x_201209.lef
set kit(cell_lefs) {}
foreach vt $kit(vt) {
    lappend kit(cell_lefs) $kit(platform)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set kit(macros) {fakeram_256x128 fakeregfile_128x64}
set kit(macro_lefs) {}
foreach macro $kit(macros) {
    lappend kit(macro_lefs) $kit(platform)/lef/$macro.lef
}

# LIBERTY
# The SRAMs have a typical view only, so every corner reads that one.
proc kit_liberty {corner} {
    global kit
    set process [dict get {ss SS ff FF tt TT} $corner]
    set files {}
    foreach vt $kit(vt) {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            lappend files $kit(copies)/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib
        }
    }
    foreach macro $kit(macros) {
        lappend files $kit(copies)/$macro.lib
    }
    return $files
}

# CELLS
set kit(site) asap7sc7p5t
set kit(tap) TAPCELL_ASAP7_75t_R
set kit(tie_lo) {TIELOx1_ASAP7_75t_R L}
set kit(tie_hi) {TIEHIx1_ASAP7_75t_R H}
set kit(scan_flop) SDFHx1_ASAP7_75t_R

# DFFHQx4 and DFFLQx4 have no scan twin, and the fractional sizes crowd the
# pins. Scan flops, clock gates and latches come only from the RTL or the
# scan swap.
set kit(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG* DHL* DLL*}
