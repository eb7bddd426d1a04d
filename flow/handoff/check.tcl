set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set kit_lib $::env(CHECK_KIT_LIB)
set views $::env(CHECK_VIEWS)
set work $::env(CHECK_WORK)
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$views/$level.v"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$views/$level.spef"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$views/${level}_${mode}_$corner.sdc"}]
set name ${level}_${mode}_$corner
set problems {}

# LIBERTY
# The kit's cells in R and L flavours, and the macros each level places.
set process [dict get {ss SS tt TT ff FF} $corner]
set liberty {}
foreach vt {RVT LVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        lappend liberty $kit_lib/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib
    }
}
if {$level eq "bank_partition"} {
    lappend liberty $kit_lib/fakeram_256x128.lib
} else {
    lappend liberty $kit_lib/fakeregfile_128x64.lib $views/../bank_partition/bank_partition_$corner.lib
}

# The flow's own sessions suppress the same three messages on the kit's
# files: pin-level timing groups on outputs (1212), arcs of another corner
# (1111) and repeated library names (1140). Every other warning fails the
# check.
suppress_msg 1111
suppress_msg 1140
suppress_msg 1212

proc warnings_in {file} {
    set handle [open $file]
    set found [regexp -all -inline -line {^(?:Warning|Error).*$} [read $handle]]
    close $handle
    return $found
}

proc step {label script} {
    global problems work name
    set log $work/$name.$label.log
    log_begin $log
    set failed [catch {uplevel #0 $script} message]
    log_end
    if {$failed} {
        lappend problems "$label: $message"
    }
    foreach line [lrange [warnings_in $log] 0 9] {
        lappend problems "$label: $line"
    }
    return [expr {!$failed}]
}

# READS
file mkdir $work
set read 1
foreach file $liberty {
    if {![step liberty [list read_liberty $file]]} {
        set read 0
    }
}
if {$read} {
    set read [step netlist [list read_verilog $netlist]]
}
if {$read} {
    set read [step link [list link_design $level]]
}
if {$read} {
    set read [step spef [list read_spef $spef]]
}
if {$read} {
    set read [step sdc [list read_sdc $sdc]]
}

# PARASITICS
# Every net with a driver and a load must have its extracted network. The
# tree's dummy loads leave their outputs open, and the unread APB address and
# data bits drive no load, so neither has a wire to extract.
# A port's net is found through its terminal.
proc driver_net {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        return [$pin net]
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin term] eq "NULL"} {
        error "unannotated driver $name not found"
    }
    [$pin term] net
}

proc driver_kind {name} {
    global output_nets
    set net [driver_net $name]
    if {$net eq "NULL"} {
        return open
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [dict exists $output_nets [get_full_name $net]]} {
        return loaded
    }
    return unloaded
}

if {$read} {
    sta::redirect_file_begin $work/$name.annotation.log
    report_parasitic_annotation -report_unannotated
    sta::redirect_file_end
    set handle [open $work/$name.annotation.log]
    set text [read $handle]
    close $handle
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $text \
            -> count listed partial partial_listed]} {
        lappend problems "parasitics: annotation report not understood"
    } else {
        set drivers [regexp -all -inline {\S+} $listed]
        set output_nets [dict create]
        foreach port [all_outputs] {
            set net [driver_net [get_full_name $port]]
            if {$net ne "NULL"} {
                dict set output_nets [get_full_name $net] 1
            }
        }
        set kinds [dict create open {} unloaded {} loaded {}]
        foreach driver $drivers {
            dict lappend kinds [driver_kind $driver] $driver
        }
        set missing [dict get $kinds loaded]
        if {[llength $drivers] != $count} {
            lappend problems "parasitics: $count unannotated drivers reported, [llength $drivers] listed"
        }
        if {[llength $missing] || $partial} {
            lappend problems "parasitics: [llength $missing] nets without parasitics ([lrange $missing 0 4]), $partial partly annotated"
        }
        puts "$name parasitics: [llength $missing] loaded nets unannotated, $partial partly, [llength [dict get $kinds open]] open outputs, [llength [dict get $kinds unloaded]] unloaded nets"
    }
}

# SLACK
# The written SDC must time the views as the flow's own constraints did.
proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        return none
    }
    format %.2f [get_property [lindex $ends 0] slack]
}
if {$read} {
    set figures [dict create \
        "all setup" [worst max] "all hold" [worst min] \
        "inputs setup" [worst max -from [all_inputs -no_clocks]] "inputs hold" [worst min -from [all_inputs -no_clocks]] \
        "outputs setup" [worst max -to [all_outputs]] "outputs hold" [worst min -to [all_outputs]]]
    set reference $work/$name.slack
    if {![file exists $reference]} {
        lappend problems "slack: no figures from the flow in $reference"
    } else {
        set handle [open $reference]
        set lines [split [string trim [read $handle]] \n]
        close $handle
        if {[llength $lines] != [dict size $figures]} {
            lappend problems "slack: $reference has [llength $lines] figures, expected [dict size $figures]"
        }
        foreach line $lines {
            if {![regexp {^(\S+ \S+) (\S+)$} $line -> group flow]} {
                lappend problems "slack: line not understood: $line"
                continue
            }
            if {![dict exists $figures $group]} {
                lappend problems "slack: unknown group in the flow's figures: $group"
                continue
            }
            set here [dict get $figures $group]
            if {$flow eq "none" || $here eq "none" ? $flow ne $here : abs($flow - $here) > 0.05} {
                lappend problems "slack: $group $here ps here, $flow ps in the flow"
            }
        }
        puts "$name slack: [join [lmap {group value} $figures {format "%s %s" $group $value}] {, }]"
    }
}

if {[llength $problems]} {
    puts "$name: FAIL"
    foreach problem $problems {
        puts "  $problem"
    }
    exit 1
}
puts "$name: pass"
exit 0
