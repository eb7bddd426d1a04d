source flow/common/open.tcl

set database [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "$out/3_global_place.odb"}]
set constraints [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : $design(sdc)}]
set failed {}

proc verdict {name problems} {
    global failed
    if {[llength $problems]} {
        lappend failed $name
        puts "check $name: FAIL"
        foreach problem [lrange $problems 0 9] {
            puts "    $problem"
        }
        if {[llength $problems] > 10} {
            puts "    ... [llength $problems] in all"
        }
    } else {
        puts "check $name: pass"
    }
}

proc warnings_in {text} {
    regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $text
}

open_stage $database
set block [ord::get_db_block]

# CONSTRAINTS
# Every warning while the SDC is read is a failure, because a name that
# matches nothing is only a warning and its constraint is dropped.
set sdc_text ""
set code [catch {tee -quiet -variable sdc_text [list read_constraints $constraints]} message]
set problems [warnings_in $sdc_text]
if {$code} {
    lappend problems $message
}
verdict "sdc $constraints" $problems

set setup_text ""
tee -quiet -variable setup_text {check_setup -verbose}
verdict "constrained endpoints" [split [string trim $setup_text] \n]

# MACROS
# Each macro is fixed, inside the core, on the site and row grid, clear of
# every other macro, and its signal pins sit on the routing tracks. The
# database unit of this kit is its manufacturing grid, so nothing can lie
# off that one.
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set problems {}
if {![llength $macros]} {
    lappend problems "no macro found"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
        lappend problems "$name at $x $y is off the site and row grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        set dx [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        set dy [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        if {[string compare $name [$other getName]] < 0 && $dx > 0 && $dy > 0} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
    foreach iterm [$inst getITerms] {
        set pin [$iterm getMTerm]
        if {[$pin getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [$pin getMPins] 0] getGeometry] 0] getTechLayer]
        set tracks [$block findTrackGrid $layer]
        set rect [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
            set positions [$tracks getGridY]
        } else {
            set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
            set positions [$tracks getGridX]
        }
        if {$centre ni $positions} {
            lappend problems "$name/[$pin getName] is off the [$layer getName] tracks"
        }
    }
}
verdict "macro placement" $problems

# The global placement is legalized here, without saving, so that
# check_placement sees every macro, tap and cell in its final rows.
detailed_placement
set placement_text ""
set code [catch {tee -quiet -variable placement_text {check_placement -verbose}} message]
set problems [regexp -all -inline -line {^.*(?:ERROR|WARNING) DPL.*$} $placement_text]
if {$code} {
    lappend problems $message
}
verdict "legal placement" $problems

# SUPPLIES
# global_connect must have run after the last cell was added, so every
# supply pin must be on VDD or VSS here. The grid check then finds floating
# shapes and instances that no strap reaches.
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getName] ne $wanted} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
foreach net {VDD VSS} {
    set grid_text ""
    set code [catch {tee -quiet -variable grid_text [list check_power_grid -net $net]} message]
    lappend problems {*}[warnings_in $grid_text]
    if {$code} {
        lappend problems "$net: $message"
    }
}
verdict "supplies" $problems

if {[llength $failed]} {
    puts "checks failed: [join $failed {, }]"
    exit 1
}
puts "checks passed"
