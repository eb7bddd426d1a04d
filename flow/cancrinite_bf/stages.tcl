source flow/common/open.tcl
source flow/common/report.tcl

# PARTITION TIMING
# The partitions are timed by their own Liberty at each corner. A set of views with a LEF alone leaves every path
# into and out of the partitions untimed, and the reports say so.
proc read_partition_timing {corners} {
    global design
    set missing {}
    foreach corner $corners {
        set file $design(partition_views)/$design(partition)_$corner.lib
        if {[file exists $file]} {
            read_liberty -corner $corner $file
        } else {
            lappend missing $file
        }
    }
    if {[llength $missing]} {
        puts "WARNING: no partition timing, paths through the partitions are not timed: $missing"
    }
}

# The platform leaves M8 and M9 without resistance, which stops the drop analysis on the top's mesh. These are the
# extraction rules' figures.
proc set_mesh_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc open_top_stage {odb {corners {ss ff}}} {
    global kit
    read_corners $corners
    read_partition_timing $corners
    read_db $odb
    set_dont_use $kit(dont_use)
    set_parasitics
    set_mesh_rc
}

# SCAN FLOPS
# Every flop of the top but the reset synchronizers' is swapped for the scan flop. The synchronizers keep their
# asynchronous flops, which have no scan twin, and stay out of the chains.
proc swap_top_scan_flops {scan_enable} {
    global kit
    set block [ord::get_db_block]
    set scan_master [[ord::get_db] findMaster $kit(scan_flop)]
    set enable [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    set kept {}
    set others {}

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match DFFASRHQN* $master_name]} {
            lappend kept [$inst getName]
            continue
        }
        if {![string match DFFHQN* $master_name]} {
            if {[string match {D[FHL]*} $master_name]} {
                lappend others [$inst getName]
            }
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect [dict get $nets D]
        incr swapped
    }

    if {[llength $others]} {
        error "flops with no scan twin: [lrange $others 0 9]"
    }
    foreach name $kept {
        if {![string match *reset_sync* $name]} {
            error "asynchronous flop outside a reset synchronizer: $name"
        }
    }
    return [list $swapped [llength $kept]]
}

# COLUMNS
# A column region holds the registers of one port and the cells that drive their D pins. It guides global placement
# only, where other cells stay out of it, and is removed before repair, whose buffers would join no group.
proc column_group {name box patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isSequential]} continue
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set matched 1
                break
            }
        }
        if {!$matched} continue
        $group addInst $inst
        set data [[$inst findITerm D] getNet]
        foreach term [$data getITerms] {
            set driver [$term getInst]
            if {[$term isOutputSignal] && [$driver getGroup] eq "NULL" && ![[$driver getMaster] isSequential]} {
                $group addInst $driver
            }
        }
    }
    return [llength [$group getInsts]]
}

# The buffers that buffer_ports put on the ports of a column join its group.
proc join_column_group {name ports} {
    set block [ord::get_db_block]
    set group [$block findGroup $name]
    foreach pattern $ports {
        foreach port [$block getBTerms] {
            if {![string match $pattern [$port getName]]} continue
            foreach term [[$port getNet] getITerms] {
                if {[[$term getInst] getGroup] eq "NULL"} {
                    $group addInst [$term getInst]
                }
            }
        }
    }
    return [llength [$group getInsts]]
}

proc release_column_group {name} {
    set block [ord::get_db_block]
    odb::dbGroup_destroy [$block findGroup $name]
    odb::dbRegion_destroy [$block findRegion $name]
}

# PORT BUFFERS
# Repair checks slew at cell pins but not at the ports, so a port buffer left among the registers drove a long wire
# to its pin (444 ps at res_digest[7]). Each port's buffer is moved to the core edge beside its pin, and the wire on
# the register side is then left to repair.
proc pin_port_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
        set buffer [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isFixed]} continue
        set pin [$port getBBox]
        set master [$buffer getMaster]
        set x [expr {max([$core xMin], min(([$pin xMin] + [$pin xMax]) / 2, [$core xMax] - [$master getWidth]))}]
        set y [expr {max([$core yMin], min(([$pin yMin] + [$pin yMax]) / 2, [$core yMax] - [$master getHeight]))}]
        $buffer setLocation $x $y
        incr moved
    }
    return $moved
}

# PINS
# The fingerprint port is on the west edge, the result port on the east edge, and the rest on the south edge, with
# APB under the two western partitions. The handshake pins stay beside the band, where their logic is. Left free,
# fp_valid followed its port buffer up the column to 204 um, and its path to the ingress gate's enable missed by
# 68 ps. The constraints live only in the session, so every stage that places pins calls this.
proc place_top_pins {} {
    set block [ord::get_db_block]
    set apb_start [ord::dbu_to_microns [[[$block findInst u_partition0] getBBox] xMin]]
    set apb_end [ord::dbu_to_microns [[[$block findInst u_partition1] getBBox] xMax]]
    set band_top [ord::dbu_to_microns [[[$block findInst u_partition0] getBBox] yMin]]
    set_io_pin_constraint -pin_names [get_ports {fp_valid fp_ready}] -region [format "left:0-%.3f" $band_top]
    set_io_pin_constraint -pin_names [get_ports {fp_digest* fp_descriptor*}] -region left:*
    set_io_pin_constraint -pin_names [get_ports {res_valid res_ready res_duplicate}] \
        -region [format "right:0-%.3f" $band_top]
    set_io_pin_constraint -pin_names [get_ports {res_digest* res_descriptor*}] -region right:*
    set_io_pin_constraint -pin_names [get_ports {apb_clk apb_reset_n apb_p*}] \
        -region [format "bottom:%.3f-%.3f" $apb_start $apb_end]
    set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_en scan_in* scan_out*}] -region bottom:*
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 0.6
}
