read_db $::env(OUT_DIR)/6_final.odb

# Clock wires on the trunk layers alone, over the outlines of the macros
set options {}
foreach layer {M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Instances/StdCells/* false} \
    -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Pins false} {*}$options \
    $::env(OUT_DIR)/clock_tree.png
