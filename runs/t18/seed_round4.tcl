# T18 by hand: writes round4_seed.txt, the cells on the nets of the corner-spacing misses that sign-off read on round 3's
# database, within 2 um of each miss. Run from the project root with openroad on that round's database; kept as it ran
# but for its output, now written beside this file. No make target or CI step reads it. See runs T18.
read_db build/cancrinite_bf/eco_3/6_eco.odb
set block [ord::get_db_block]
set near [dict create]
foreach {x y a b} {223.565 34.965 _02431_ net19569 212.303 28.116 _18549_ net25136 262.772 24.324 net22597 net34198} {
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
set h [open runs/t18/round4_seed.txt w]
puts $h [join [dict keys $near] \n]
close $h
puts "seed [dict size $near]"
