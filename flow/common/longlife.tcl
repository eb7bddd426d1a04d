namespace eval longlife {
    # Corner and default max_transition (ps) from the head of a Liberty file
    proc header {file} {
        set handle [open $file rb]
        if {[string match *.gz $file]} {
            zlib push gunzip $handle
        }
        set text [read $handle 65536]
        close $handle
        set corner ""
        regexp {\mlibrary\s*\(\s*"?([^)"]+)} $text -> name
        if {[info exists name] && [regexp -nocase {_(SS|FF|TT)_} $name -> found]} {
            set corner [string tolower $found]
        } elseif {[regexp -nocase {operating_conditions\s*\(\s*"?(ss|ff|tt)} $text -> found]} {
            set corner [string tolower $found]
        }
        set scale [expr {[regexp -nocase {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
        set transition ""
        if {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> value]} {
            set transition [expr {$value * $scale}]
        }
        return [list $corner $transition]
    }

    # A typical view is the only one when neither its folder nor the kit's
    # Liberty folder holds a slow or fast file of the same name.
    proc typical_only {file} {
        set folders [list [file dirname $file]]
        if {[info exists ::env(FLOW_HOME)]} {
            lappend folders $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
        }
        set name [file tail $file]
        foreach process {SS FF} {
            set twin [regsub -nocase {_TT_} $name "_${process}_"]
            if {$twin eq $name} {
                continue
            }
            foreach folder $folders {
                if {[llength [glob -nocomplain -directory $folder $twin*]]} {
                    return 0
                }
            }
        }
        return 1
    }

    # Loaded corners of the cells, typical-only cells, tightest kit default
    proc survey {} {
        set corners {}
        set typical {}
        set transition 1e9
        foreach lib [get_libs *] {
            set file [get_property $lib filename]
            lassign [header $file] corner limit
            if {$limit ne ""} {
                set transition [expr {min($transition, $limit)}]
            }
            if {$corner eq "tt" && [typical_only $file]} {
                foreach cell [get_lib_cells [get_name $lib]/*] {
                    lappend typical [get_name $cell]
                }
            } elseif {$corner ne "" && $corner ni $corners} {
                lappend corners $corner
            }
        }
        return [list $corners [lsort -unique $typical] $transition]
    }

    # Grade at SS and FF, as OCV times aging: 1.1235 is 1.05 x 1.07, 1.0815 is
    # 1.05 x 1.03, 1.177 is 1.10 x 1.07 and 1.133 is 1.10 x 1.03. A typical
    # corner has no grade of its own and takes the harsher of both.
    variable grade {
        ss {clock 1.1235 data 1.1235 early 0.95 net 1.05 net_early 0.95 sram_clock 1.177 sram_data 1.177 sram_early 0.90}
        ff {clock 1.0815 data 1.05   early 0.95 net 1.05 net_early 0.95 sram_clock 1.133 sram_data 1.10  sram_early 0.90}
    }

    proc constrain {} {
        variable grade
        lassign [survey] corners typical kit_transition

        if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
            set role [dict get {slow ss fast ff typical tt} $::env(SIGNOFF_ROLE)]
            if {$role ni $corners} {
                error "long-life grade: role $::env(SIGNOFF_ROLE), but the cells loaded are at $corners"
            }
            set corners [list $role]
        }
        if {![llength $corners]} {
            error "long-life grade: no slow, fast or typical cell library is loaded"
        }
        set sources {}
        foreach corner $corners {
            lappend sources {*}[expr {$corner eq "tt" ? {ss ff} : [list $corner]}]
        }

        # With several corners in one session, each figure is the harsher.
        foreach key [dict keys [dict get $grade ss]] {
            set values {}
            foreach corner [lsort -unique $sources] {
                lappend values [dict get $grade $corner $key]
            }
            set pick [expr {[string match *early $key] ? "min" : "max"}]
            set value($key) [tcl::mathfunc::$pick {*}$values]
        }

        # Aging slows cells by 7% at SS and clock cells by 3% at FF, on top of 5% OCV
        set_timing_derate -late -cell_delay -clock $value(clock)
        # Data cells age the same at SS and take OCV alone at FF
        set_timing_derate -late -cell_delay -data $value(data)
        # OCV on the fast side of every cell
        set_timing_derate -early -cell_delay $value(early)
        # OCV on wires, both sides
        set_timing_derate -late -net_delay $value(net)
        set_timing_derate -early -net_delay $value(net_early)

        foreach cell $typical {
            # Typical-only view, so 10% of OCV and the aging on top
            set_timing_derate -late -cell_delay -clock $value(sram_clock) [get_lib_cells */$cell]
            set_timing_derate -late -cell_delay -data $value(sram_data) [get_lib_cells */$cell]
            # Typical-only view, so 10% of OCV on the fast side
            set_timing_derate -early -cell_delay $value(sram_early) [get_lib_cells */$cell]
        }

        # Slew limit for aging margin, unless the kit's own default is tighter
        set transition [expr {min(150, $kit_transition)}]
        set_max_transition $transition [current_design]
        # Clock edges stay sharp for skew and duty cycle
        set_max_transition -clock_path [expr {min(80, $transition)}] [all_clocks]
    }
}

longlife::constrain
