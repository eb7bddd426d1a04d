# VERDICT
# One line on the console and in OWN_DIR/CHECK-BLOCK.txt. A failed check
# exits with status 1.
proc verdict {check passed text} {
    set line "$check $::env(BLOCK): [expr {$passed ? "PASS" : "FAIL"}] $text"
    set handle [open $::env(OWN_DIR)/$check-$::env(BLOCK).txt w]
    puts $handle $line
    close $handle
    puts $line
    exit [expr {$passed ? 0 : 1}]
}

# SESSIONS
# Runs a script again for each corner and mode, in an sta session of its
# own, and returns the words that each session printed after RESULT, as
# {corner mode} {words}.
proc sessions {check script corners modes} {
    set results {}
    foreach corner $corners {
        foreach mode $modes {
            set log $::env(OWN_DIR)/$check-$::env(BLOCK)-$corner-$mode.log
            set ::env(CORNER) $corner
            set ::env(MODE) $mode
            if {[catch {exec sta -no_init -no_splash -threads 4 -exit $script >& $log}]} {
                error "the $corner $mode session failed, see $log"
            }
            set handle [open $log]
            set found [regexp -line -inline {^RESULT .*$} [read $handle]]
            close $handle
            if {![llength $found]} {
                error "the $corner $mode session gave no result, see $log"
            }
            dict set results [list $corner $mode] [lrange [lindex $found 0] 1 end]
        }
    }
    return $results
}
