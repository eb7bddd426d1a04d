# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# FLOORPLAN FIGURES
# Every strap position follows from the core, the partitions' places and the partition's own pins, so that a new
# partition outline moves the grid with it. Offsets count to a strap's centre line.
proc grid_um {value} { ord::dbu_to_microns $value }
proc grid_snap {value} { expr {round($value * 1000) / 1000.0} }

set grid_block [ord::get_db_block]
set grid_core [$grid_block getCoreArea]
set core_left [grid_um [$grid_core xMin]]
set core_bottom [grid_um [$grid_core yMin]]
set core_right [grid_um [$grid_core xMax]]
set core_top [grid_um [$grid_core yMax]]

set partition_places {}
foreach inst [$grid_block getInsts] {
    if {[[$inst getMaster] getName] eq "bank_partition"} {
        lappend partition_places [list [grid_um [[$inst getBBox] xMin]] [grid_um [[$inst getBBox] yMin]]]
    }
}
set partition_places [lsort -real -index 0 $partition_places]
set partition_pitch [expr {[lindex $partition_places 1 0] - [lindex $partition_places 0 0]}]
set band_top [lindex $partition_places 0 1]

proc pin_centers {master pin layer axis} {
    set centers {}
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $layer} {
                set low [grid_um [$box ${axis}Min]]
                set high [grid_um [$box ${axis}Max]]
                lappend centers [expr {($low + $high) / 2}] [expr {$high - $low}]
            }
        }
    }
    return $centers
}
set partition_master [[ord::get_db] findMaster bank_partition]
set clock_pin_x [lindex [pin_centers $partition_master clk M5 x] 0]
set partition_rails [concat [pin_centers $partition_master VDD M6 y] [pin_centers $partition_master VSS M6 y]]

# CLOCK TRUNKS
# The top's clock trunk runs on M6 across the band at mid-height and about 4 um under the partitions, and rises on
# M7 to each partition's clock pin. The straps below keep clear of both.
set trunk_rows [list [expr {($core_bottom + $band_top) / 2}] [expr {$band_top - 3.84}]]
set trunk_taps {}
foreach place $partition_places {
    lappend trunk_taps [expr {[lindex $place 0] + $clock_pin_x}]
}

# M6 STRAPS
# One strap every 5.4 um, the nets alternating, on the partition's rail pitch. The phase is the one that leaves the
# trunk rows the widest gap while staying clear of the partitions' own M6 rails, which the straps meet in the columns
# and channels.
set strap_width 0.544
set rail_pitch 5.4
proc distance_in_pitch {a b pitch} {
    set gap [expr {fmod(abs($a - $b), $pitch)}]
    expr {min($gap, $pitch - $gap)}
}
set best_clearance -1
for {set phase 0.0} {$phase < $rail_pitch} {set phase [expr {$phase + 0.064}]} {
    set pin_clearance 1e9
    foreach {center height} $partition_rails {
        set gap [distance_in_pitch $phase [expr {$band_top + $center}] $rail_pitch]
        set pin_clearance [expr {min($pin_clearance, $gap - ($height + $strap_width) / 2)}]
    }
    if {$pin_clearance < 0.2} continue
    set clearance 1e9
    foreach row $trunk_rows {
        set clearance [expr {min($clearance, [distance_in_pitch $phase $row $rail_pitch] - $strap_width / 2)}]
    }
    if {$clearance > $best_clearance} {
        set best_clearance $clearance
        set m6_phase $phase
    }
}
if {$best_clearance < 1.0} {
    error "no M6 strap phase leaves 1 um around the clock trunk rows ($best_clearance um)"
}
set m6_offset [grid_snap [expr {fmod($m6_phase - $core_bottom + 10 * $rail_pitch, $rail_pitch)}]]

# M7 STRAPS
# A pair on every 1/9 of the partition pitch or so, which keeps the same place over each partition. The VDD strap
# stands a quarter pitch west of each clock tap and the VSS strap a quarter pitch east, so every tap lies mid-gap.
set m7_pitch [grid_snap [expr {$partition_pitch / round($partition_pitch / (2 * $rail_pitch))}]]
set m7_offset [grid_snap [expr {fmod([lindex $trunk_taps 0] - $m7_pitch / 4 - $core_left, $m7_pitch)}]]

# M8 STRAPS
# No signal routes above M7, so M8 takes straps of nearly the 2 um maximum width, 1.64 um apart, the deck's 1 um
# spacing for wide metal and some margin. They carry the store SRAMs' 42 mA sideways to the M9 straps.
set m8_width 1.96
set m8_pitch 7.2

# M9 STRAPS
# The straps alternate VDD and VSS at an even step from one core edge to the other, so that no point of the core is
# further than one step from a strap of each rail. The step is at most half the 50 um bump pitch of a rail.
set mesh_width 1.6
set bump_pitch 50.0
set core_width [expr {$core_right - $core_left}]
set mesh_pairs [expr {int(ceil((($core_width - $mesh_width) / ($bump_pitch / 2) + 1) / 2))}]
set mesh_step [expr {floor(($core_width - $mesh_width) / (2 * $mesh_pairs - 1) * 100) / 100}]

puts [format "grid: M6 every %.3f um at %.3f um offset, %.1f um from the trunk rows; M7 pairs every %.3f um;\
    M9 %d pairs, %.2f um apart" $rail_pitch $m6_offset $best_clearance $m7_pitch $mesh_pairs $mesh_step]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing [expr {$rail_pitch - $strap_width}] \
    -pitch [expr {2 * $rail_pitch}] -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing [grid_snap [expr {$m7_pitch / 2 - $strap_width}]] \
    -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset 0.344
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [grid_snap [expr {$mesh_step - $mesh_width}]] \
    -pitch [grid_snap [expr {2 * $mesh_step}]] -offset [expr {$mesh_width / 2}]

# Each connection joins two neighbouring layers, so no via stack leaves a pad on a layer between. The cut pitches
# are the deck's cut width plus spacing: 77 nm on V6 and V7, 97 nm on V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The partitions' supply pins are their M6 rails, joined to the M7 straps that cross them.
define_pdn_grid -name partition -macro -cells bank_partition -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# STORE SRAMS
# The SRAMs' rails are horizontal M4 bars. Each SRAM draws 8.5 mA, six times the band's density, which one core M5
# strap a rail could not carry up to the M6 straps, so the SRAM grid adds a pair of M5 straps every 1.08 um over
# the SRAM, clear of the pins on its west edge, and M7 straps every 2.7 um. Above the SRAMs the halo is the rows'
# own 0.54 um, so the cells of the first row there keep their rails.
define_pdn_grid -name store -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {2 0 0.54 0.54}
add_pdn_stripe -grid store -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 1.2
add_pdn_stripe -grid store -layer M7 -width $strap_width -spacing [expr {$rail_pitch / 2 - $strap_width}] \
    -pitch $rail_pitch -offset 1.46
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}
add_pdn_connect -grid store -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid store -layers {M7 M8} -cut_pitch 0.078

pdngen

# TRACK SHARE
# The share of the band's M6 and M7 track length that the straps take. A strap takes every 64 nm track whose wire
# would come within one spacing of it. Pieces of one strap are merged along its length first.
set track 0.064
set band_width [expr {$core_right - $core_left}]
set band_height [expr {$band_top - $core_bottom}]
foreach layer {M6 M7} {
    set pieces [dict create]
    foreach net {VDD VSS} {
        foreach swire [[$grid_block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                set x0 [grid_um [$box xMin]]
                set x1 [grid_um [$box xMax]]
                set y0 [expr {max([grid_um [$box yMin]], $core_bottom)}]
                set y1 [expr {min([grid_um [$box yMax]], $band_top)}]
                if {$y1 <= $y0} continue
                if {$layer eq "M6"} {
                    dict lappend pieces [list $y0 $y1] [list $x0 $x1]
                } else {
                    dict lappend pieces [list $x0 $x1] [list $y0 $y1]
                }
            }
        }
    }
    set taken 0.0
    dict for {across spans} $pieces {
        lassign $across low high
        set reach -1e9
        set length 0.0
        foreach span [lsort -real -index 0 $spans] {
            lassign $span start end
            set start [expr {max($start, $reach)}]
            if {$end > $start} {
                set length [expr {$length + $end - $start}]
            }
            set reach [expr {max($reach, $end)}]
        }
        set taken [expr {$taken + $length * ceil(($high - $low + $track) / $track)}]
    }
    set tracks [expr {$layer eq "M6" ? $band_height / $track : $band_width / $track}]
    set span [expr {$layer eq "M6" ? $band_width : $band_height}]
    puts [format "grid: supply straps take %.1f%% of the %s track length in the band" \
        [expr {100 * $taken / ($tracks * $span)}] $layer]
}
