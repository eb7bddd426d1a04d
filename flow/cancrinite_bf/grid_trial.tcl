read_db $::env(IN_DB)
set block [ord::get_db_block]

# OLD GRID
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

# NEW GRID
source flow/cancrinite_bf/grid.tcl

write_db $::env(OUT_DIR)/grid.odb
write_def $::env(OUT_DIR)/grid.def
