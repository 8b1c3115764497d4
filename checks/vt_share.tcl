# ----------------------------------------------------------------------------
# vt_share.tcl           SLVT share of the standard cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]

if {![info exists ::env(VT_ODB)] || ![file exists $::env(VT_ODB)]} {
    puts "FAIL slvt_share: not measured, no file in VT_ODB (at most $target(slvt_max_pct)% of cells)"
    exit 1
}
if {[catch {read_db $::env(VT_ODB)} message]} {
    puts "FAIL slvt_share: not measured, $message (at most $target(slvt_max_pct)% of cells)"
    exit 1
}

# Flavours by the ASAP7 name suffix. Taps, fill and memories are left out.
set counts  [dict create SLVT 0 LVT 0 RVT 0 SRAM 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set excluded [expr {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [string match TAPCELL* $name]}]
    foreach pattern $target(fill_masters) {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> suffix]} {
        dict incr counts [dict get {SL SLVT L LVT R RVT SRAM SRAM} $suffix]
    } else {
        lappend unknown $name
    }
}

set total 0
dict for {flavour count} $counts {
    incr total $count
}
set total [expr {$total + [llength $unknown]}]
set share [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 0.0}]

# A cell of unknown flavour leaves the share unmeasured
set ok [expr {$total > 0 && [llength $unknown] == 0 && $share <= $target(slvt_max_pct)}]
set measured [format "%d SLVT of %d cells, %.1f%% (LVT %d, RVT %d, SRAM %d, unknown %d)" \
    [dict get $counts SLVT] $total $share [dict get $counts LVT] [dict get $counts RVT] \
    [dict get $counts SRAM] [llength $unknown]]
if {[llength $unknown]} {
    append measured ", unknown masters [join [lrange [lsort -unique $unknown] 0 4] {, }]"
}
puts "[expr {$ok ? "PASS" : "FAIL"}] slvt_share: $measured (at most $target(slvt_max_pct)% of cells)"

exit [expr {!$ok}]
