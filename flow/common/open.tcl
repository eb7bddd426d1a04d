source flow/common/kit.tcl
source $::env(BLOCK_SETUP)

set out $::env(OUT_DIR)
set_thread_count $::env(NUM_THREADS)

# The SRAM view is read once for each corner under one library name, and
# the kit's cells carry output-pin timing groups and corner-only arcs that
# OpenSTA reports at every read.
suppress_message STA 1140
suppress_message STA 1212
suppress_message STA 1111

proc read_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [kit_liberty $corner] {
            read_liberty -corner $corner $file
        }
    }
}

proc read_views {} {
    global kit
    read_lef $kit(tech_lef)
    foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
        read_lef $lef
    }
}

# PARASITICS
# Clock nets are estimated on M5, where the partition's trunks run. The
# platform's default clock wire is nearly three times as resistive.
proc set_parasitics {} {
    global kit
    source $kit(platform)/setRC.tcl
    set_wire_rc -clock -layer M5
    global design
    set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
    set_global_routing_layer_adjustment $design(signal_layers) 0.25
}

proc read_constraints {{sdc ""}} {
    global design
    if {$sdc eq ""} {
        set sdc $design(sdc)
    }
    source $sdc
    sta::set_analysis_type_cmd on_chip_variation
}

proc open_stage {odb {corners {ss ff}}} {
    global kit
    read_corners $corners
    read_db $odb
    set_dont_use $kit(dont_use)
    set_parasitics
}

proc save_stage {name} {
    global out
    write_db $out/$name.odb.tmp
    file rename -force $out/$name.odb.tmp $out/$name.odb
}
