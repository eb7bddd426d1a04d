set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    if {[$lib findSite $kit(site)] ne "NULL"} {
        set site [$lib findSite $kit(site)]
    }
}
set site_width [expr {[$site getWidth] / double($units)}]
set row_height [expr {[$site getHeight] / double($units)}]

proc area_of {master} {
    global units
    expr {[$master getWidth] * [$master getHeight] / double($units) / $units}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# SIZE FROM THE NETLIST
set srams {}
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
        if {[$master getName] eq "fakeram_256x128"} {
            lappend srams $inst
        }
        continue
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
    }
}
if {[llength $srams] != 4} {
    error "expected four fakeram_256x128, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($units)}]
set sram_height [expr {[$sram_master getHeight] / double($units)}]

# Scan flops are counted exactly, repair and the clock tree by the growth
# fraction of the netlist with its scan flops. Each row is taken to hold two
# end taps and one tap for every twice the tap distance.
set scan_growth [expr {$flops * ([area_of [$db findMaster $kit(scan_flop)]] - [area_of [$db findMaster DFFHQNx1_ASAP7_75t_R]])}]
set tap_area [area_of [$db findMaster $kit(tap)]]
set placed_area [expr {($cell_area + $scan_growth) * (1 + $design(growth))}]

# The core is an exact 2:1 rectangle on the site and row grid. Widths step
# by 0.54 um, so that the height, twice the width, is a whole number of rows.
# The first width from the minimum up whose estimate rounds to the target
# percentage is taken, because the final utilization is judged rounded.
set step [expr {10 * $site_width}]
set width [lindex $design(min_core) 0]
set target [expr {round(100 * $design(utilization))}]
while 1 {
    set width [snap_up $width $step]
    set height [expr {$design(aspect) * $width}]
    set rows [expr {round($height / $row_height)}]
    set tap_total [expr {$rows * (2 + $width / (2.0 * $design(tap_distance))) * $tap_area}]
    set estimate [expr {100 * ($placed_area + $macro_area + $tap_total) / ($width * $height)}]
    if {round($estimate) <= $target} break
    set width [expr {$width + $step}]
}
set margin $design(core_margin)
set core [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set outline_note [format "outline %.2f x %.2f um core from %d flops and %.0f um2 synthesized: estimate cells %.0f, taps %.0f, macros %.0f um2, utilization %.1f%%" \
    $width $height $flops $cell_area $placed_area $tap_total $macro_area \
    $estimate]

initialize_floorplan -die_area $die -core_area $core -site $kit(site)
source $kit(platform)/openRoad/make_tracks.tcl
lassign $core core_left core_bottom core_right core_top

# SRAMS
# Banks 0 and 1 stand on the west edge, 2 and 3 on the east, the lower bank
# of each pair at the south edge. The SRAM pins are all on the macro's left
# edge, with the address, enables and clock at its top end. West macros are
# mirrored so that the pins face east, and every macro is flipped upside
# down so that its address pins face the queues near the south edge.
# Rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um, so a macro
# on that step from the core origin has its pins on track and its edges on
# row boundaries.
set macro_step 2.16
set slots {
    0 {west south R180}
    1 {west north R180}
    2 {east south MX}
    3 {east north MX}
}
foreach inst $srams {
    if {![regexp {(\d+)} [$inst getName] -> bank] || ![dict exists $slots $bank]} {
        error "no bank number in [$inst getName]"
    }
    lassign [dict get $slots $bank] side end orient
    set x [expr {$side eq "west" ? $core_left : $core_left + [snap_down [expr {$core_right - $sram_width - $core_left}] $site_width]}]
    set y [expr {$end eq "south" ? $core_bottom : $core_bottom + [snap_down [expr {$core_top - $sram_height - $core_bottom}] $macro_step]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
cut_rows -halo_width_x $design(macro_halo) -halo_width_y $design(macro_halo)
tapcell -distance $design(tap_distance) -tapcell_master $kit(tap) -endcap_master $kit(tap)

# PINS
# Every signal pin is on the south edge, on vertical M5 tracks between the
# SRAM columns, with the clock at the centre. Each lane keeps its valid, bank, word and bit pins together,
# lanes 0 and 1 west of the clock and lanes 2 and 3 east of it, with the
# answers of each SRAM column on its own side.
proc lane {l} {
    set pins [list "req_valid\[$l\]"]
    foreach {bus width} {req_bank 2 req_word 8 req_bit 7} {
        for {set i 0} {$i < $width} {incr i} {
            lappend pins "$bus\[[expr {$l * $width + $i}]\]"
        }
    }
    return $pins
}
proc answers {banks} {
    set pins {}
    foreach b $banks {
        lappend pins "ans_valid\[$b\]" "ans_hit\[$b\]"
    }
    return $pins
}
set west [concat {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en} [answers {0 1}] [lane 0] [lane 1] {rst_n clear_start}]
set east [concat {clear_busy} [lane 2] [lane 3] [answers {2 3}] {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set pin_count [expr {[llength $west] + 1 + [llength $east]}]
if {$pin_count != [llength [$block getBTerms]]} {
    error "pin list holds $pin_count names for [llength [$block getBTerms]] ports"
}

set track_offset 0.012
set track_pitch 0.048
set left [expr {$core_left + $sram_width + $design(macro_halo)}]
set right [expr {$core_right - $sram_width - $design(macro_halo)}]
set pitch [snap_down [expr {($right - $left) / (2 * max([llength $west], [llength $east]) + 1)}] $track_pitch]
set clock_x [expr {$track_offset + [snap_down [expr {[lindex $die 2] / 2 - $track_offset}] $track_pitch]}]
proc put_pin {name x} {
    place_pin -pin_name $name -layer M5 -location [list $x 0.12] -pin_size {0.024 0.24} -force_to_die_boundary
}
put_pin clk $clock_x
set x $clock_x
foreach name [lreverse $west] {
    set x [expr {$x - $pitch}]
    put_pin $name $x
}
set x $clock_x
foreach name $east {
    set x [expr {$x + $pitch}]
    put_pin $name $x
}

# POWER GRID
# M1 rails, doubled on M2 for the via stack, M5 straps over the rows and the
# SRAMs, and M6 straps that carry the supply pins. The SRAMs' VDD and VSS
# run across them on M4, so every M5 strap over an SRAM lands on them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo [lrepeat 4 $design(macro_halo)]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
