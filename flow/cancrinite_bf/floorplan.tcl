# OUTLINE
# Sizes are snapped to a grid of sites and tracks, so that the partitions' pins stay on the top's M5 tracks and the
# rows line up with the macros.
proc snap {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lsort -dictionary -index 0 $found
}

set block [ord::get_db_block]
set partitions [macros_of $design(partition)]
set stores [macros_of fakeregfile_128x64]
if {[llength $partitions] != 4 || [llength $stores] != 5} {
    error "expected 4 partitions and 5 store SRAMs, found [llength $partitions] and [llength $stores]"
}

set partition_master [[lindex $partitions 0 1] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set store_width [ord::dbu_to_microns [[[lindex $stores 0 1] getMaster] getWidth]]

set x_grid 0.432                  ;# 8 sites, 9 M5 tracks
set y_grid 2.16                   ;# 8 rows, 45 M4 tracks
set margin [snap $design(core_margin) $y_grid]
set column [snap $design(column_width) $x_grid]
set pitch [snap [expr {$partition_width + $design(channel_width)}] $x_grid]
set band [snap $design(band_height) $y_grid]

set core_width [expr {2 * $column + 3 * $pitch + [snap $partition_width $x_grid]}]
set core_height [expr {$band + [snap $partition_height $y_grid]}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit(platform)/openRoad/make_tracks.tcl

puts [format "partition %.3f x %.3f um, pitch %.3f um, channel %.3f um, column %.3f um, band %.3f um" \
    $partition_width $partition_height $pitch [expr {$pitch - $partition_width}] $column $band]

# PARTITIONS
set band_top [expr {$margin + $band}]
set x [expr {$margin + $column}]
foreach entry $partitions {
    lassign $entry name inst
    place_macro -macro_name $name -location [list $x $band_top] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $pitch}]
}

# STORE SRAMS
# The five SRAMs stand on the core's south edge at the east end of the band, pins facing west, each with a channel on
# its pin side for the address and data buffers. Slice 0 is the westmost, and slice 4 ends at the east column.
set store_pitch [snap [expr {$store_width + $design(store_channel)}] $x_grid]
set x [snap [expr {$margin + $core_width - $column - 4 * $store_pitch - $store_width}] $x_grid]
foreach entry $stores {
    lassign $entry name inst
    place_macro -macro_name $name -location [list $x $margin] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $store_pitch}]
}

# ROWS
# Rows stay in the band and in the two columns. The channels between the partitions carry no cells, so that the
# placer keeps the logic beside the pins that it serves.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[ord::dbu_to_microns [$box yMin]] < $band_top - 1e-3} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set sites [expr {int(round($column / [ord::dbu_to_microns $site_width]))}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $site_width
    odb::dbRow_create $block ${name}_east $site [expr {[$box xMax] - $sites * $site_width}] [$box yMin] $orient \
        HORIZONTAL $sites $site_width
}

# INGRESS COLUMN
# The ingress registers and the cells that drive them are held in the west column beside the fingerprint pins, so
# that the 450 ps input budget is spent on the pins' side of the registers. The egress needs no region, because the
# placer keeps it beside the store SRAMs at the east end, where the res_ready load select stays compact.
set ingress [column_group ingress [list $margin $margin [expr {$margin + $column}] [expr {$margin + $core_height}]] \
    {u_ingress.ingress_* u_ingress.write_pointer_q* u_ingress.fp_ready_q}]
puts "ingress column group: $ingress cells"

# TAPS
# The rows under the partitions keep a narrow halo, so that the dispatch and answer registers can stand right at
# the partitions' pins.
tapcell -distance $design(tap_distance) -tapcell_master $kit(tap) -endcap_master $kit(tap) \
    -halo_width_x $design(macro_halo) -halo_width_y $design(partition_halo)

# PINS
place_top_pins

# GRID
source flow/cancrinite_bf/grid.tcl
