# HELD WIRES
# The detailed router routes every regular net that has guides and rewrites
# the wires of every net, special nets' regular wires included. A net whose
# wires must stay as they are is held: its wire is recorded, its shapes are
# copied as special wires, which the router treats as fixed obstacles of that
# net, its guides are cleared and it is marked special. Released, it loses the
# special wires and gets its recorded wire back, opcode for opcode.
namespace eval hold {
    variable records [dict create]

    proc decode {wire} {
        # The decoder gives a patch's offsets only through reference
        # arguments, so they are read from the wire's records, in the same
        # order: opcode 14 is a rectangle whose four offsets from the point
        # before it are its own datum and the three that follow.
        set rects {}
        for {set i 0} {$i < [$wire length]} {incr i} {
            if {([$wire getOpcode $i] & 0x1f) == 14} {
                lappend rects [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
            }
        }
        set ops {}
        set decoder [odb::new_dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            switch $op {
                0 { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] }
                1 { lappend ops [list junction [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
                2 { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
                3 { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
                4 { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
                5 { lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
                6 { lappend ops [list via [$decoder getJunctionId] [$decoder getVia]] }
                7 { lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
                8 {
                    set rects [lassign $rects rect]
                    lappend ops [list rect [$decoder getLayer] {*}$rect]
                }
                9 { lappend ops [list iterm [$decoder getITerm]] }
                10 { lappend ops [list bterm [$decoder getBTerm]] }
                11 { lappend ops [list rule [$decoder getRule]] }
                default { error "wire of [[$wire getNet] getName]: opcode $op is not handled" }
            }
        }
        return $ops
    }

    proc encode {wire ops} {
        set encoder [odb::new_dbWireEncoder]
        $encoder begin $wire
        set ids [dict create]
        set places [dict create]
        set x 0
        set y 0
        set count [llength $ops]
        for {set i 0} {$i < $count} {incr i} {
            set op [lindex $ops $i]
            set kind [lindex $op 0]
            # A rule follows the opcode that starts its path
            set rule ""
            if {$kind in {path junction short vwire} && [lindex $ops [expr {$i + 1}] 0] eq "rule"} {
                set rule [lindex $ops [incr i] 1]
            }
            switch $kind {
                path {
                    lassign $op - layer type
                    if {$rule ne ""} { $encoder newPath $layer $type $rule } else { $encoder newPath $layer $type }
                }
                junction {
                    lassign $op - old layer type
                    if {$rule ne ""} { $encoder newPath [dict get $ids $old] $type $rule } else { $encoder newPath [dict get $ids $old] $type }
                    # The decoder gives the junction's own point next, which the new path already starts from
                    set next [lindex $ops [expr {$i + 1}]]
                    if {[lindex $next 0] eq "point" && [dict exists $places $old]
                            && [lrange $next 2 3] eq [dict get $places $old]} {
                        dict set ids [lindex $next 1] [dict get $ids $old]
                        incr i
                    }
                }
                short - vwire {
                    lassign $op - old layer type
                    set method [dict get {short newPathShort vwire newPathVirtualWire} $kind]
                    if {$rule ne ""} {
                        $encoder $method [dict get $ids $old] $layer $type $rule
                    } else {
                        $encoder $method [dict get $ids $old] $layer $type
                    }
                }
                point { lassign $op - old x y; dict set ids $old [$encoder addPoint $x $y]; dict set places $old [list $x $y] }
                point_ext { lassign $op - old x y ext; dict set ids $old [$encoder addPoint $x $y $ext]; dict set places $old [list $x $y] }
                via { lassign $op - old via; dict set ids $old [$encoder addVia $via]; dict set places $old [list $x $y] }
                tech_via { lassign $op - old via; dict set ids $old [$encoder addTechVia $via]; dict set places $old [list $x $y] }
                rect { lassign $op - layer x0 y0 x1 y1; $encoder addRect $x0 $y0 $x1 $y1 }
                iterm { $encoder addITerm [lindex $op 1] }
                bterm { $encoder addBTerm [lindex $op 1] }
                rule { error "wire of [[$wire getNet] getName]: a rule outside a path's start" }
            }
        }
        $encoder end
    }

    proc raw {wire} {
        set text {}
        for {set i 0} {$i < [$wire length]} {incr i} {
            append text [$wire getOpcode $i] , [$wire getData $i] {;}
        }
        return $text
    }

    # Shapes of a wire as special boxes: segments and vias from the path
    # iterator, and the patches, which it passes over, from the decoder.
    proc copy_shapes {net ops} {
        set swire [odb::dbSWire_create $net ROUTED]
        set paths [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set step [odb::new_dbWirePathShape]
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia]} {
                    set point [$step cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        set x 0
        set y 0
        foreach op $ops {
            switch [lindex $op 0] {
                point - point_ext { lassign $op - - x y }
                rect {
                    lassign $op - layer x0 y0 x1 y1
                    odb::dbSBox_create $swire $layer [expr {$x + min($x0, $x1)}] [expr {$y + min($y0, $y1)}] \
                        [expr {$x + max($x0, $x1)}] [expr {$y + max($y0, $y1)}] NONE
                }
            }
        }
    }

    proc hold_nets {nets} {
        variable records
        set count 0
        foreach net $nets {
            set wire [$net getWire]
            if {$wire eq "NULL" || [$net isSpecial]} continue
            set ops [decode $wire]
            dict set records [$net getName] [list $ops [raw $wire]]
            copy_shapes $net $ops
            $net clearGuides
            $net setSpecial
            incr count
        }
        return $count
    }

    proc release {} {
        variable records
        set block [ord::get_db_block]
        set mismatched {}
        dict for {name record} $records {
            lassign $record ops text
            set net [$block findNet $name]
            $net destroySWires
            $net clearSpecial
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                set wire [odb::dbWire_create $net]
            }
            encode $wire $ops
            if {[raw $wire] ne $text} {
                lappend mismatched $name
            }
        }
        set count [dict size $records]
        set records [dict create]
        if {[llength $mismatched]} {
            error "held wires: [llength $mismatched] of $count differ once released, [lrange $mismatched 0 4]"
        }
        return $count
    }
}
