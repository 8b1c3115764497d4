# ----------------------------------------------------------------------------
# timing_models.tcl      Liberty model against the flat block
# ----------------------------------------------------------------------------

# Environment: MODEL_SIDE, flat or model; MODEL_CORNER, SS or FF;
# MODEL_DIR, the folder of both sides' figures. The flat side reads
# MODEL_LIBS (that corner's Liberty files with the memory's), MODEL_NETLIST,
# MODEL_SPEF and MODEL_SDC, the constraints the model was written from. The
# model side reads the late model MODEL_LIBERTY for max delays and the early
# model MODEL_LIBERTY_MIN for min delays, and compares its figures with the
# flat ones.

set tolerance 1.0
set tolerance_reason "both sides are timed by the same engine from the same netlist, parasitics, loads and derates, and the model's values are set from the block at the loads of the two-sided rows, so a larger difference means a model of another database, corner or constraint set, or an altered arc"

source [file join [file dirname [info script]] verdict.tcl]

proc require {names} {
    upvar #0 corner corner
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            verdict timing_models_$corner 0 "not run, $name is not set"
            finish
        }
    }
}

set corner ""
require {MODEL_SIDE MODEL_CORNER MODEL_DIR}
set side   $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set flat_file [file join $::env(MODEL_DIR) flat_$corner.tsv]
file mkdir $::env(MODEL_DIR)

# Port groups: name, clock, direction, ports
set groups {
    probe       clk_core  input   {probe_valid probe_set[*] probe_count[*]}
    ahb_in      hclk      input   {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
    core_reset  clk_core  input   {rst_core_n}
    ahb_reset   hclk      input   {hresetn}
    prediction  clk_core  output  {pred_valid pred_value[*]}
    energy      clk_core  output  {win_valid win_energy[*]}
    trigger     clk_core  output  {trig_over_budget}
    ahb_out     hclk      output  {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
}

# ----------------------------------------------------------------------------
# Flat block
# ----------------------------------------------------------------------------

if {$side eq "flat"} {
    require {MODEL_LIBS MODEL_NETLIST MODEL_SPEF MODEL_SDC}
    foreach file [concat $::env(MODEL_LIBS) [list $::env(MODEL_NETLIST) $::env(MODEL_SPEF) $::env(MODEL_SDC)]] {
        if {![file readable $file]} {
            verdict timing_models_$corner 0 "not run, $file is missing"
            finish
        }
    }
    foreach library $::env(MODEL_LIBS) {
        read_liberty $library
    }
    read_verilog $::env(MODEL_NETLIST)
    link_design felis_ppe
    read_sdc $::env(MODEL_SDC)
    read_spef $::env(MODEL_SPEF)
    set_cmd_units -time ps -capacitance fF
    puts "flat block: $::env(MODEL_NETLIST), $::env(MODEL_SPEF), $::env(MODEL_SDC)"

    # Clocks, loads and global derates of the constraints, for the model side
    set environment {}
    foreach clock [all_clocks] {
        lappend environment [list clock [get_name $clock] [get_property $clock period] [get_full_name [lindex [get_property $clock sources] 0]]]
    }
    foreach port [all_outputs] {
        set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
        lappend environment [list load [get_full_name $port] $load]
    }
    set sdc_file [file join $::env(MODEL_DIR) flat_$corner.sdc]
    write_sdc -no_timestamp $sdc_file
    set channel [open $sdc_file]
    foreach command [regexp -all -inline -line {^set_timing_derate -(?:early|late) [0-9.]+$} [read $channel]] {
        lappend environment [list derate $command]
    }
    close $channel
    file delete $sdc_file

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

} elseif {$side eq "model"} {
    require {MODEL_LIBERTY MODEL_LIBERTY_MIN}
    foreach file [list $::env(MODEL_LIBERTY) $::env(MODEL_LIBERTY_MIN) $flat_file] {
        if {![file readable $file]} {
            verdict timing_models_$corner 0 "not run, $file is missing"
            finish
        }
    }
    set environment {}
    set flat {}
    set channel [open $flat_file]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "figure"} {
            dict set flat "[lindex $fields 1] [lindex $fields 2]" [lrange $fields 3 4]
        } else {
            lappend environment $fields
        }
    }
    close $channel

    # Late and early models, as the top reads them
    read_liberty -max $::env(MODEL_LIBERTY)
    read_liberty -min $::env(MODEL_LIBERTY_MIN)
    set cells [get_lib_cells -quiet */felis_ppe]
    set libraries [lsort -unique [lmap cell $cells {get_name [get_property $cell library]}]]
    if {[llength $cells] != 2 || [llength $libraries] != 2} {
        verdict timing_models_$corner 0 "not one cell felis_ppe in each of two libraries: [join [lmap cell $cells {get_full_name $cell}] {, }]"
        finish
    }
    set pin_lists [lmap cell $cells {lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]}]
    if {[lindex $pin_lists 0] ne [lindex $pin_lists 1]} {
        verdict timing_models_$corner 0 "the late and early models have different pins"
        finish
    }
    set cell [lindex $cells 0]

    # One instance of the model, with every pin on a port of the same name
    set widths {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            continue
        }
        set base [get_name $pin]
        set width 0
        if {[regexp {^(.+)\[(\d+)\]$} $base -> base index]} {
            set width [expr {$index + 1}]
        }
        if {![dict exists $widths $base] || $width > [lindex [dict get $widths $base] 1]} {
            dict set widths $base [list $direction $width]
        }
    }
    set declarations {}
    set connections {}
    dict for {name entry} $widths {
        lassign $entry direction width
        set range ""
        if {$width} {
            set range "\[[expr {$width - 1}]:0\] "
        }
        lappend declarations "    $direction $range$name;"
        lappend connections "        .$name\($name\)"
    }
    set wrapper [file join $::env(MODEL_DIR) model_$corner.v]
    set channel [open $wrapper w]
    puts $channel "module felis_ppe_model ([join [dict keys $widths] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "    felis_ppe u_model (\n[join $connections ",\n"]\n    );"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design felis_ppe_model
    set_cmd_units -time ps -capacitance fF
    puts "model: $::env(MODEL_LIBERTY)"

    # The flat side's clocks, loads and derates, as the top would set them
    foreach entry $environment {
        switch -- [lindex $entry 0] {
            clock  { create_clock -name [lindex $entry 1] -period [lindex $entry 2] [get_ports [lindex $entry 3]] }
            load   { set_load [lindex $entry 2] [get_ports [lindex $entry 1]] }
            derate { eval [lindex $entry 1] }
        }
    }

} else {
    verdict timing_models 0 "not run, MODEL_SIDE is flat or model, not $side"
    finish
}

# ----------------------------------------------------------------------------
# Common analysis
# ----------------------------------------------------------------------------

# The model's setup and hold values already hold the block's derates, since
# the top derates a cell's delays but never its checks. Each port is timed
# from or to its own clock at its pin, with no uncertainty, and paths
# between the two clocks are left out.
set derates [lsearch -all -inline -index 0 $environment derate]
if {[llength $derates] != 2} {
    verdict derates_$corner 0 "[llength $derates] global derates, not one early and one late"
}
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set_false_path -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -to [get_clocks clk_core]
foreach {group clock direction patterns} $groups {
    set_${direction}_delay 0 -clock $clock [get_ports $patterns]
}

# ----------------------------------------------------------------------------
# Figures, in ps
# ----------------------------------------------------------------------------

# An unread input has slacks that mean nothing, and the model's are infinite
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# An input's setup is its worst setup slack taken from the period, and its
# hold the negative of its worst hold slack. An output's clock-to-output is
# the period less its setup slack, and its early one its hold slack.
# Outputs are timed at the loads of the constraints and then with no load,
# the two ends of the range that the top may put on them. The flat side's
# wire models take the new loads only when the parasitics are read again.
set figures {}
foreach load {full none} {
    if {$load eq "none"} {
        set_load 0 [all_outputs]
        if {$side eq "flat"} {
            read_spef $::env(MODEL_SPEF)
        }
    }
    foreach {group clock direction patterns} $groups {
        if {$load eq "none"} {
            if {$direction eq "input"} {
                continue
            }
            append group _no_load
        }
        set period [get_property [get_clocks $clock] period]
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            set late  [get_property $port slack_max]
            set early [get_property $port slack_min]
            set loaded [expr {$direction eq "output" || [llength [get_fanout -from $port -flat -pin_levels 1]] > 1}]
            if {!$loaded || ![finite $late] || ![finite $early]} {
                lappend figures [list $group $name none none]
            } elseif {$direction eq "input"} {
                lappend figures [list $group $name [expr {$period - $late}] [expr {-$early}]]
            } else {
                lappend figures [list $group $name [expr {$period - $late}] $early]
            }
        }
    }
}

# Insertion delay of each clock, from its pin to the registers, for the
# rising edge. It is the nominal one that the top's clock tree builder
# reads, without derates.
unset_timing_derate
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 3
set text [sta::redirect_string_end]
set clock ""
set rising 0
foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
        set rising 0
    } elseif {[string trim $line] eq "rise -> rise"} {
        set rising 1
    } elseif {$rising && [regexp {^\s*([0-9.]+)\s+([0-9.]+) latency$} $line -> low high]} {
        set insertion($clock) [list $high $low]
        set rising 0
    }
}
foreach clock {clk_core hclk} {
    if {![info exists insertion($clock)]} {
        verdict insertion_${clock}_$corner 0 "no rising-edge latency of $clock in report_clock_latency"
        lappend figures [list insertion_$clock $clock none none]
        continue
    }
    lappend figures [list insertion_$clock $clock {*}$insertion($clock)]
}

if {$side eq "flat"} {
    set channel [open $flat_file w]
    foreach entry [concat $environment [lmap figure $figures {linsert $figure 0 figure}]] {
        puts $channel [join $entry \t]
    }
    close $channel
    puts "flat figures of [llength $figures] ports and clocks written to $flat_file"
    finish
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

puts "corner $corner"
puts "tolerance $tolerance ps: $tolerance_reason"

# Rows: group, figure (0 or 1), worst (high or low), bound, label. A bound
# of "both" holds the model to the block both ways. The late model matches
# the block at the loads of the constraints and the early model with no
# load. At the other end of the load range each may differ on its safe side
# only, so "not earlier" and "not later" hold it on the other side.
set row_list {
    probe                0  high  both           "probe input setup"
    probe                1  high  both           "probe input hold"
    ahb_in               0  high  both           "AHB input setup"
    ahb_in               1  high  both           "AHB input hold"
    core_reset           0  high  both           "rst_core_n setup"
    core_reset           1  high  both           "rst_core_n hold"
    ahb_reset            0  high  both           "hresetn setup"
    ahb_reset            1  high  both           "hresetn hold"
    prediction           0  high  both           "prediction clock-to-output"
    energy               0  high  both           "energy clock-to-output"
    trigger              0  high  both           "trigger clock-to-output"
    ahb_out              0  high  both           "AHB clock-to-output"
    prediction_no_load   1  low   both           "prediction clock-to-output, early, no load"
    energy_no_load       1  low   both           "energy clock-to-output, early, no load"
    trigger_no_load      1  low   both           "trigger clock-to-output, early, no load"
    ahb_out_no_load      1  low   both           "AHB clock-to-output, early, no load"
    prediction_no_load   0  high  "not earlier"  "prediction clock-to-output, no load"
    energy_no_load       0  high  "not earlier"  "energy clock-to-output, no load"
    trigger_no_load      0  high  "not earlier"  "trigger clock-to-output, no load"
    ahb_out_no_load      0  high  "not earlier"  "AHB clock-to-output, no load"
    prediction           1  low   "not later"    "prediction clock-to-output, early"
    energy               1  low   "not later"    "energy clock-to-output, early"
    trigger              1  low   "not later"    "trigger clock-to-output, early"
    ahb_out              1  low   "not later"    "AHB clock-to-output, early"
    insertion_clk_core   0  high  both           "clk_core insertion, latest"
    insertion_clk_core   1  low   both           "clk_core insertion, earliest"
    insertion_hclk       0  high  both           "hclk insertion, latest"
    insertion_hclk       1  low   both           "hclk insertion, earliest"
}

set rule_format "%-42s  %-5s  %9s  %9s  %9s  %s"
set row_format  "%-42s  %5d  %9.1f  %9.1f  %+9.1f  %s"
set rows {}
foreach {group index worst bound label} $row_list {
    set name [string map {" " _ , "" - _} [string tolower $label]]_$corner
    set count 0
    set worst_flat ""
    set worst_model ""
    set worst_difference 0.0
    set worst_margin 0.0
    set worst_name ""
    set bad {}
    foreach entry $figures {
        lassign $entry entry_group port
        if {$entry_group ne $group} {
            continue
        }
        incr count
        set model_value [lindex $entry [expr {$index + 2}]]
        if {![dict exists $flat "$group $port"]} {
            lappend bad "$port missing on the flat side"
            continue
        }
        set flat_value [lindex [dict get $flat "$group $port"] $index]
        if {$model_value eq "none" || $flat_value eq "none"} {
            if {$model_value ne $flat_value} {
                lappend bad "$port timed on one side only"
            }
            continue
        }
        foreach {variable value} [list worst_flat $flat_value worst_model $model_value] {
            if {[set $variable] eq "" || ($worst eq "low" ? $value < [set $variable] : $value > [set $variable])} {
                set $variable $value
            }
        }
        # The worst difference is the one nearest to the bound
        set difference [expr {$model_value - $flat_value}]
        switch -- $bound {
            both          { set margin [expr {abs($difference)}] }
            "not later"   { set margin $difference }
            "not earlier" { set margin [expr {-$difference}] }
        }
        if {$worst_name eq "" || $margin > $worst_margin} {
            set worst_difference $difference
            set worst_margin $margin
            set worst_name $port
        }
        if {$margin > $tolerance} {
            lappend bad [format "%s %.3f against %.3f" $port $model_value $flat_value]
        }
    }
    if {$worst_flat eq ""} {
        verdict $name 0 "no timed port in $count"
        continue
    }
    set detail [format "%d, flat %.3f, model %.3f, worst difference %+.3f ps at %s" \
        $count $worst_flat $worst_model $worst_difference $worst_name]
    verdict $name [expr {[llength $bad] == 0}] $detail
    foreach entry [lrange $bad 0 4] {
        puts "       $entry"
    }
    lappend rows [format $row_format $label $count $worst_flat $worst_model $worst_difference $bound]
}

# Table for a run record
set rule [format $rule_format [string repeat = 42] ===== [string repeat = 9] [string repeat = 9] [string repeat = 9] [string repeat = 11]]
puts ""
puts "Corner $corner, tolerance $tolerance ps"
puts ""
puts $rule
puts [format $rule_format Figure Ports "Flat ps" "Model ps" "Diff ps" Bound]
puts $rule
foreach row $rows {
    puts $row
}
puts $rule
puts ""
finish
