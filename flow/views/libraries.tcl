# ----------------------------------------------------------------------------
# libraries.tcl          Corner libraries with clock gates that pass
# ----------------------------------------------------------------------------

# The kit's clock gates put a when condition on the falling arc from CLK to
# GCLK, and OpenSTA then passes no clock through a gate whose SE is held at 1,
# as scan_mode holds it in shift. Every register behind a gate would be left
# without a clock, where sign-off times it. Each library with such arcs is
# read from a copy in scratch without the condition, and the copy is removed.
proc read_corner_libraries {files scratch} {
    file mkdir $scratch
    set patched 0
    foreach file $files {
        set channel [open |[list gzip -dcf $file]]
        set text [read $channel]
        close $channel
        set count [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} \
            $text {\1} text]
        if {$count == 0} {
            read_liberty $file
            continue
        }
        set copy [file join $scratch [file tail [regsub {\.gz$} $file {}]]]
        set channel [open $copy w]
        puts -nonewline $channel $text
        close $channel
        read_liberty $copy
        file delete $copy
        incr patched $count
    }
    return $patched
}
