# T19b by hand: writes round3_seed.txt, the cells on the nets of the corner-spacing misses that sign-off read on round 2's
# final database, within 2 um of each miss, as for T18's fourth round. Kept as it ran but for its output, now written
# beside this file; run from the project root with openroad. No make target or CI step reads it. See runs T19b.
read_db build/cancrinite_bf/eco_2/6_eco.odb
set block [ord::get_db_block]
set near [dict create]
foreach {x y a b} {195.053 27.135 _05357_ _28303_ 123.665 19.845 _22962_ net18729 307.990 17.460 _00413_ net20999
                   182.491 19.908 _07987_ net17924 180.082 42.180 clock_ingress_tap_1_leaf_8_net net29742
                   160.063 34.740 net28900 net29247} {
    set x0 [ord::microns_to_dbu [expr {$x - 2.0}]]; set x1 [ord::microns_to_dbu [expr {$x + 2.0}]]
    set y0 [ord::microns_to_dbu [expr {$y - 2.0}]]; set y1 [ord::microns_to_dbu [expr {$y + 2.0}]]
    foreach n [list $a $b] {
        foreach it [[$block findNet $n] getITerms] {
            set inst [$it getInst]
            set box [$inst getBBox]
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                dict set near [$inst getName] 1
            }
        }
    }
}
set h [open runs/t19b/round3_seed.txt w]
puts $h [join [dict keys $near] \n]
close $h
puts "seed [dict size $near]"
