# BAD INPUT
# FAULT names the check and FAULT_DB the copy of the final database that gets its defect.
read_db $::env(DB)
set block [ord::get_db_block]

switch $::env(FAULT) {
    slvt {
        # Every second standard cell swapped to its SLVT twin. The database
        # refuses to swap a dont_touch cell, so those are skipped.
        read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
        set index 0
        foreach inst [$block getInsts] {
            if {![$inst isDoNotTouch] && [regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem] && [incr index] % 2} {
                $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
            }
        }
    }
    utilization {
        # One SRAM taken out
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    trunks {
        # The net with the most pins under the clock plan's trunk rule
        # rerouted on M3, from its driver to each load
        set net ""
        foreach candidate [$block getNets] {
            set rule [$candidate getNonDefaultRule]
            if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"
                && ($net eq "" || [llength [$candidate getITerms]] > [llength [$net getITerms]])} {
                set net $candidate
            }
        }
        set driver [[$net getFirstOutput] getAvgXY]
        odb::dbWire_destroy [$net getWire]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] - x y
            $encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
            $encoder addPoint [lindex $driver 1] [lindex $driver 2]
            $encoder addPoint $x [lindex $driver 2]
            $encoder addPoint $x $y
        }
        $encoder end
    }
}
write_db $::env(FAULT_DB)
