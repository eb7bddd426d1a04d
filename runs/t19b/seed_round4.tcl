# T19b by hand: writes round4_seed.txt, the cells on the nets of the corner-spacing miss that sign-off read on round 3's
# final database, within 2 um of the miss, as for round 3. Kept as it ran but for its output, now written
# beside this file; run from the project root with openroad. No make target or CI step reads it. See runs T19b.
read_db build/cancrinite_bf/eco_3/6_eco.odb
set block [ord::get_db_block]
set near [dict create]
foreach {x y a b} {195.507 24.517 _33649_ net29211} {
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
set h [open runs/t19b/round4_seed.txt w]
puts $h [join [dict keys $near] \n]
close $h
puts "seed [dict size $near]"
