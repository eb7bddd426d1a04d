source flow/own/own.tcl

# Standard cells, taps and macros over the core, without fill and decap.
# The target is a whole percent, so the figure must round to it.
set target 54
read_db $::env(DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set used 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron ** 2}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron ** 2}]
set utilization [expr {100 * $used / $core_area}]
puts [format "core %.2f x %.2f um, %.0f um2" [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}] $core_area]
puts [format "standard cells and taps %.0f um2, macros %.0f um2" [expr {$used - $macros}] $macros]
verdict utilization [expr {round($utilization) == $target}] \
    [format "utilization %.1f%% (%d%%, rounded)" $utilization $target]
