# ----------------------------------------------------------------------------
# timing_model.tcl       Liberty model of felis_ppe at one corner
# ----------------------------------------------------------------------------

# Only this corner's libraries are read. With two corners in one session,
# write_timing_model gives the fast model the slow clock-to-output, which
# hides hold misses at the top.
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $::env(VIEWS_CORNER)]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Parasitics are read after the constraints, so the port loads are timed
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEWS_OUT)

# Supply pins
# write_timing_model lists the supply ports as plain inputs. They are written
# as pg_pin groups instead, as in the kit's libraries, so that the top finds
# no signal input left open.
set channel [open $::env(VIEWS_OUT)]
set text [read $channel]
close $channel
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text -> voltage]} {
    error "no nominal voltage in the model"
}
set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name  [$bterm getName]
    set role  [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set level [expr {$type eq "POWER" ? $voltage : 0}]
    append maps "  voltage_map ($name, $level);\n"
    set plain "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
    set supply "    pg_pin(\"$name\") \{\n      pg_type : $role;\n      voltage_name : \"$name\";\n    \}\n"
    if {[string first $plain $text] < 0} {
        error "supply $name is not a plain input of the model"
    }
    set text [string map [list $plain $supply] $text]
}
regsub {\n  nom_voltage[^\n]*\n} $text "&$maps" text
set channel [open $::env(VIEWS_OUT) w]
puts -nonewline $channel $text
close $channel
