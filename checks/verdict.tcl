# ----------------------------------------------------------------------------
# verdict.tcl            PASS and FAIL lines of the own checks
# ----------------------------------------------------------------------------

set failures {}

proc verdict {name ok detail} {
    upvar #0 failures failures
    puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        lappend failures $name
    }
}

proc finish {} {
    upvar #0 failures failures
    if {[llength $failures]} {
        puts "RESULT FAIL [join $failures {, }]"
        exit 1
    }
    puts "RESULT PASS"
    exit 0
}
