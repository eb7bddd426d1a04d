# T18 by hand: writes round3_seed.txt, the cells on the nets of the corner-spacing misses that sign-off read on round 2's
# database, within 2 um of each miss. Run from the project root with openroad on that round's database; kept as it ran
# but for its output, now written beside this file. No make target or CI step reads it. See runs T18.
read_db build/cancrinite_bf/eco_2/6_eco.odb
set block [ord::get_db_block]
set near [dict create]
foreach {x y a b} {118.647 15.867 _01088_ _23823_ 235.876 31.491 _02501_ net19574 283.396 10.125 _40273_ net17970 111.103 16.692 _01074_ _23817_} {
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
set h [open runs/t18/round3_seed.txt w]
puts $h [join [dict keys $near] \n]
close $h
puts "seed [dict size $near]"
