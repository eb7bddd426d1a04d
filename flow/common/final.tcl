source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/stitch.tcl

proc real_path {path} {
    file normalize [file join [file normalize [file dirname $path]] [file tail $path]]
}

proc relative_path {path folder} {
    set from [file split [real_path $folder]]
    set to [file split [real_path $path]]
    set common 0
    while {$common < [llength $from] && [lindex $from $common] eq [lindex $to $common]} {
        incr common
    }
    file join {*}[lrepeat [expr {[llength $from] - $common}] ..] {*}[lrange $to $common end]
}

open_stage $out/6_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# DATABASE, DEF AND NETLIST
# All three are written before extraction, which drops the router's patches.
# Sign-off reads the database and the GDS under their plain names.
save_stage 6_final
write_def $out/6_final.def
write_verilog -remove_cells [list {*}$kit(tap) FILLER* DECAP*] $out/6_final.v
file copy -force $out/6_final.odb $out/final.odb

# SCAN CHAINS
# Traced again on the final database, through the hold buffers that repair put on the chains.
set chain_lines [write_chain_report [concat {*}[dict values $design(scan_chains)]] $out/scan_chains.txt]
foreach line $chain_lines {
    if {![regexp {end (scan_out\S+)$} $line]} {
        error "broken scan chain: $line"
    }
}

# GDS
# KLayout reads the LEF paths of a technology file from the DEF's folder,
# and a GDS streamed with other paths loses its vias with a warning only.
# The run-time copy of the platform's file therefore names them from there.
# The SRAMs have no layout in the kit and stay empty cells.
set handle [open $kit(platform)/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lefs {}
foreach lef [concat [list $kit(tech_lef)] $kit(cell_lefs) $kit(macro_lefs)] {
    append lefs "<lef-files>[relative_path $lef $out]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $technology $lefs technology
set handle [open $out/6_final.lyt w]
puts -nonewline $handle $technology
close $handle

set cell_gds [expr {[info exists design(block_gds)] ? $design(block_gds) : {}}]
foreach vt $kit(vt) {
    lappend cell_gds $kit(platform)/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set klayout [expr {[info exists ::env(KLAYOUT)] ? $::env(KLAYOUT) : "klayout"}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
file delete $out/6_final.gds
set code [catch {exec $klayout -zz -rd design_name=$design(top) -rd in_def=[real_path $out/6_final.def] \
    -rd in_files=$cell_gds -rd seal_file= -rd layer_map= -rd out_file=$out/6_final.gds \
    -rd tech_file=$out/6_final.lyt -r $::env(FLOW_HOME)/util/def2stream.py >& $out/6_final_stream.log} message]
set handle [open $out/6_final_stream.log]
set stream_log [read $handle]
close $handle
# The DEF is in 1000ths of a micron and the technology file reads 4000ths,
# which loses nothing. Every other warning fails the stream.
set problems {}
foreach line [regexp -all -inline -line {^.*(?:ERROR|[Ww]arning|[Ee]rror).*$} $stream_log] {
    if {![string match "*DEF UNITS does not match reader DBU*" $line]} {
        lappend problems $line
    }
}
if {$code || [llength $problems] || ![file exists $out/6_final.gds]} {
    error "GDS stream failed: [join [lrange $problems 0 4] {; }] $message"
}
file copy -force $out/6_final.gds $out/final.gds

# EXTRACTED TIMING
# The extraction is read once for each corner, so that FF hold is timed on
# its own annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out/6_final.spef
}
report_stage $out/6_final.rpt

# CLOCK FIGURES
set clock_lines {}
foreach corner {ss ff} {
    lappend clock_lines [format "%s mean register clock arrival %.1f ps" $corner [mean_clock_arrival [get_name [lindex [all_clocks] 0]] $corner]]
}
set slew 0
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        set slew [expr {max($slew, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
    }
}
lappend clock_lines [format "worst clock slew %.1f ps" $slew]

set trunks {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunks [$net getName]
    }
}
set wires ""
tee -quiet -variable wires [list report_wire_length -net $trunks -detailed_route -verbose]
set layers [dict create]
foreach {match layer length} [regexp -all -inline {Layer\s+(M\d+)\s*:\s*([0-9.]+)um} $wires] {
    set before [expr {[dict exists $layers $layer] ? [dict get $layers $layer] : 0}]
    dict set layers $layer [expr {$before + $length}]
}
set parts {}
foreach layer [lsort [dict keys $layers]] {
    lappend parts [format "%s %.0f um" $layer [dict get $layers $layer]]
}
lappend clock_lines "trunk nets [llength $trunks], routed on [join $parts {, }]"

# SUMMARY
# Fill is left out of the cell count and the utilization, as in sign-off.
set core [$block getCoreArea]
set cells 0
set fill 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fill
        continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr cells
    }
}
set lines [concat [list [format "cells %d, fill cells %d, utilization %.1f%% without fill" $cells $fill \
    [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]]] \
    [split [string map {{ideal clocks} {extracted}} [timing_summary]] \n] $clock_lines \
    [list "GDS [file size $out/6_final.gds] bytes"] $chain_lines]
foreach corner {ss ff} {
    report_clock_skew -scenes $corner -digits 1 >> $out/6_final.rpt
}
set handle [open $out/6_final.rpt a]
puts $handle [join $lines \n]
puts $handle $wires
close $handle
write_summary $out/6_final.rpt [join $lines \n]
