source flow/common/kit.tcl

read_db $::env(FLAT_DB)
set block [ord::get_db_block]

# NETLIST FOR FLAT TIMING
if {$::env(FLAT_STEP) eq "netlist"} {
    write_verilog -remove_cells [list {*}$kit(tap) FILLER* DECAP*] $::env(NETLIST)
    exit
}

# SWAPS
set handle [open $::env(FLAT_SWAPS)]
set swaps [read $handle]
close $handle
foreach {name master} $swaps {
    set instance [$block findInst $name]
    set twin [[ord::get_db] findMaster $master]
    if {$instance eq "NULL" || $twin eq "NULL"} {
        error "no instance $name or master $master"
    }
    if {![$instance swapMaster $twin]} {
        error "$name does not take $master"
    }
}
write_db $::env(FLAT_DB).tmp
file rename -force $::env(FLAT_DB).tmp $::env(FLAT_DB)
puts "swapped [expr {[llength $swaps] / 2}] cells"
