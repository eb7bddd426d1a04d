yosys -import
source flow/common/kit.tcl
source $::env(BLOCK_SETUP)

set out $::env(OUT_DIR)
set liberty [kit_liberty ss]
set seq_liberty [lsearch -inline $liberty *SEQ_$kit(tag)VT_SS*]

# SOURCES
# A trial queue depth is synthesized from a copy of the package, so the
# committed package is never touched.
set sources $::env(RTL_FILES)
if {[info exists ::env(QUEUE_DEPTH)] && $::env(QUEUE_DEPTH) ne ""} {
    set package [lsearch -inline $sources *cancrinite_pkg.sv]
    set handle [open $package]
    set text [read $handle]
    close $handle
    if {![regsub {(localparam\s+int\s+QUEUE_DEPTH\s*=\s*)\d+} $text "\\1$::env(QUEUE_DEPTH)" text]} {
        error "QUEUE_DEPTH not found in $package"
    }
    set copy $out/cancrinite_pkg.sv
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    set sources [lreplace $sources [lsearch $sources $package] [lsearch $sources $package] $copy]
}

# CELLS
# Every cell is read as a black box: the SRAM and the clock gate are
# instantiated by the RTL, and the rest give check and stat their pins.
foreach file $liberty {
    read_liberty -lib $file
}

read_slang -D SYNTHESIS --top $design(top) --ignore-assertions \
    --threads $::env(NUM_THREADS) {*}$sources
hierarchy -check -top $design(top)

# GENERIC SYNTHESIS
synth -top $design(top) -flatten -run :fine
synth -top $design(top) -run fine:check
opt_clean -purge

# REGISTER NAMES
# Flops are named after the register they drive, so that equivalence and
# scan stitching see the RTL names.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
# Flops come from the first flavour's SS library, logic from every flavour's,
# timed by ABC against the clock period.
set dont_use {}
foreach pattern $kit(dont_use) {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_liberty {*}$dont_use
opt
setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$kit(tag)"
puts $handle "set_load 3.9"
close $handle
set abc_liberty {}
foreach file $liberty {
    if {[string match *fake* $file]} continue
    lappend abc_liberty -liberty $file
}
abc -D $design(period) -constr $constraints {*}$abc_liberty {*}$dont_use

opt_clean -purge
hilomap -singleton -hicell {*}$kit(tie_hi) -locell {*}$kit(tie_lo)
insbuf -buf BUFx2_ASAP7_75t_$kit(tag) A Y
check -assert -mapped

# OUTPUT
set stat_liberty {}
foreach file $liberty {
    lappend stat_liberty -liberty $file
}
tee -q -o $out/synth.stat.txt stat {*}$stat_liberty

# Cell count by flavour, macros apart
set handle [open $out/synth.stat.txt]
set counts [dict create R 0 L 0 SL 0 macro 0]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count vt]} {
        dict incr counts $vt $count
    } elseif {[regexp {^\s*(\d+)\s+\S+\s+fake\S+$} $line -> count]} {
        dict incr counts macro $count
    }
}
close $handle
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set handle [open $out/synth.summary.txt w]
puts $handle [format "standard cells %d (RVT %d, LVT %d, SLVT %d = %.1f%%), macros %d" $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / max($cells, 1)}] [dict get $counts macro]]
close $handle
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.tmp
file rename -force $out/synth.v.tmp $out/synth.v
