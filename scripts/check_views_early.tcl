# Run from the project's root:
#   CHECK_CORNER=FF CHECK_LIB=build/flow/views/xbar_FF_early.lib openroad -no_init -exit scripts/check_views_early.tcl
# Optional: CHECK_LATE_LIB (default xbar_CORNER.lib beside CHECK_LIB), CHECK_DB, CHECK_SPEF (default
# the final database and its parasitics), CHECK_OUT.

set corner $::env(CHECK_CORNER)
set model $::env(CHECK_LIB)
set late_model [file join [file dirname $model] xbar_$corner.lib]
if {[info exists ::env(CHECK_LATE_LIB)]} { set late_model $::env(CHECK_LATE_LIB) }
set database build/flow/final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set spef build/flow/final.spef
if {[info exists ::env(CHECK_SPEF)]} { set spef $::env(CHECK_SPEF) }
set out build/checks/views
if {[info exists ::env(CHECK_OUT)]} { set out $::env(CHECK_OUT) }
file mkdir $out

set conditions {SS {0.63 100} TT {0.7 25} FF {0.77 0}}

# register clocks behind each clock pin of the model
set register_clocks {xclk {xclk cfg_clk} pt_clk {pt_clk}}

# tolerances, in ps
# Hold comes from the same timer, parasitics and libraries as the block, so only the printed
# decimals are left. Clock-to-output is read from the load table at the SDC's 10 fF. The table
# leaves the port's own wire out of the driver's load, so it reads a few ps early, which is
# pessimistic for hold. Reading late is optimistic for hold and is held to the decimals.
set check_tolerance 0.5
set output_below 4.0
set output_above 0.5
set output_load 10

set failures 0

proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

# one line for a group of items, with the first few that fail
proc check_each {bad count message} {
    set shown [join [lrange $bad 0 7] ", "]
    if {[llength $bad] > 8} { append shown " and [expr {[llength $bad] - 8}] more" }
    check {![llength $bad]} "$message ($count checked)[expr {[llength $bad] ? ": $shown" : ""}]"
}

proc stop {message} {
    puts "FAIL  check could not run: $message"
    exit 1
}

source scripts/liberty_text.tcl

proc read_text {file} {
    if {![file readable $file]} { stop "$file is missing" }
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

# pins of a model, as pin -> arcs
proc model_pins {text} {
    set cells [groups $text cell]
    if {[llength $cells] != 2 || [lindex $cells 0] ne "xbar"} { return {} }
    set bodies [groups [lindex $cells 1] pin]
    set pins [dict create]
    foreach name [dict keys $bodies] { dict set pins $name [model_arcs $bodies $name] }
    return $pins
}

# early model against the late one
if {![dict exists $conditions $corner]} { stop "unknown corner $corner" }
lassign [dict get $conditions $corner] voltage temperature
set text [read_text $model]
regexp {library\s*\(\s*"?([^")]+)"?\s*\)} $text -> library_name
check {[info exists library_name] && $library_name eq "xbar_${corner}_early"} "library name [expr {[info exists library_name] ? $library_name : {none}}], expected xbar_${corner}_early"
set model_voltage [attribute $text nom_voltage]
set model_temperature [attribute $text nom_temperature]
check {$model_voltage ne "" && abs($model_voltage - $voltage) < 1e-6} "nom_voltage '$model_voltage' V at $corner, expected $voltage"
check {$model_temperature ne "" && abs($model_temperature - $temperature) < 1e-6} "nom_temperature '$model_temperature' C at $corner, expected $temperature"
set pins [model_pins $text]
check {[dict size $pins] > 0} "one cell, xbar"
set late_pins [model_pins [read_text $late_model]]
if {![dict size $late_pins]} { stop "no cell xbar in $late_model" }

# The chip pairs the two models by cell, pin and arc, so both must have the same arcs. Setup
# and clock tree arcs are the late model's: a setup check reads the late model.
set unmatched {}
set changed {}
set later {}
set arcs 0
set tables 0
foreach name [lsort -unique [concat [dict keys $late_pins] [dict keys $pins]]] {
    if {![dict exists $pins $name] || ![dict exists $late_pins $name]} {
        lappend unmatched $name
        continue
    }
    set early_arcs [dict get $pins $name]
    set late_arcs [dict get $late_pins $name]
    if {[lsort [dict keys $early_arcs]] ne [lsort [dict keys $late_arcs]]} {
        lappend unmatched $name
        continue
    }
    dict for {key value} $early_arcs {
        incr arcs
        set late_value [dict get $late_arcs $key]
        if {[lindex $key 0] in {rising_edge falling_edge}} {
            incr tables
            lassign $value index values
            lassign $late_value late_index late_values
            if {$index ne $late_index || [llength $values] != [llength $late_values]} {
                lappend changed "$name [lindex $key 2] [lindex $key 0]"
                continue
            }
            foreach early_delay $values late_delay $late_values {
                if {$early_delay > $late_delay} {
                    lappend later "$name [lindex $key 2]"
                    break
                }
            }
        } elseif {[lindex $key 0] ne "hold_rising" && $value ne $late_value} {
            lappend changed "$name [lindex $key 2] [lindex $key 0]"
        }
    }
}
check_each $unmatched [dict size $late_pins] "same pins and arcs as [file tail $late_model]"
check_each $changed $arcs "setup and clock tree arcs and table axes as in [file tail $late_model]"
check_each $later $tables "early clock-to-output nowhere above the late"

# read back as the chip reads the pair, the late model for the latest paths and the early for
# the earliest, where the timer warns of any pin or arc that the two do not share
set reader $out/read_[file rootname [file tail $model]].tcl
set stream [open $reader w]
puts $stream [list read_liberty -max $late_model]
puts $stream [list read_liberty -min $model]
close $stream
set error [catch { exec sta -no_init -exit $reader 2>@1 } messages]
set lines [lsearch -all -inline -regexp [split $messages \n] {Warning|Error|WARNING|ERROR}]
foreach line [lrange $lines 0 9] { puts "      $line" }
check {!$error && ![llength $lines]} "read in sta with the late model: [llength $lines] warning lines[expr {$error ? ", stopped" : ""}]"

# the block at the same corner, with its extracted parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2\[12\]*]
        if {![llength $found]} { stop "no $group ${vt}VT library at $corner" }
        foreach library $found { read_liberty $library }
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
if {![file readable $database]} { stop "$database is missing" }
read_db $database

# clocks, modes and loads as in the model check
set constraints {}
foreach line [split [read_text constraints/func.sdc] \n] {
    if {[regexp {^(create_clock|create_generated_clock|set cfg_clk_pin |set_case_analysis|set_load)} $line]} {
        lappend constraints $line
    }
}
lappend constraints "set_propagated_clock \[all_clocks\]"
set stream [open $out/early_check_$corner.sdc w]
puts $stream [join $constraints \n]
close $stream
sta::redirect_string_begin
read_sdc $out/early_check_$corner.sdc
set warnings [sta::redirect_string_end]
if {[regexp {WARNING|ERROR} $warnings]} { stop "constraints of the check: $warnings" }
foreach clock {xclk cfg_clk pt_clk} {
    if {[llength [get_clocks -quiet $clock]] != 1} { stop "no clock $clock in constraints/func.sdc" }
}

# port delays against the model's clock pins, set before the parasitics are read
set inputs {}
set outputs {}
dict for {name arcs} $pins {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} { stop "the model has a pin $name that the block does not" }
    set related [lsort -unique [lmap key [dict keys $arcs] { lindex $key 1 }]]
    set related [lsearch -all -inline -not $related {}]
    if {![llength $related]} continue
    if {[llength $related] > 1 || ![dict exists $register_clocks $related]} { stop "$name: arcs against $related" }
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $related $port
        lappend inputs $name $related
    } else {
        set_output_delay 0 -clock $related $port
        lappend outputs $name $related
    }
}
if {![file readable $spef]} { stop "$spef is missing" }
read_spef $spef

# worst path of a query, as {slack arrival tag} in ps
proc worst {args} {
    set found ""
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        set slack [ps [$path slack]]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [ps [$path data_arrival_time]] [[$path path] tag]]
        }
    }
    return $found
}

proc ps {seconds} { expr {$seconds * 1e12} }

# early clock-to-output against the earliest arrival at each output
set compared 0
set gap 0.0
set gap_arc none
foreach {name related} $outputs {
    set arcs [dict get $pins $name]
    set late_arcs [dict get $late_pins $name]
    foreach edge {rise fall} {
        set key [list rising_edge $related $edge]
        if {![dict exists $arcs $key]} {
            check 0 "$name $edge: no rising_edge arc to $related in the model"
            continue
        }
        set path [worst -${edge}_to [get_ports $name] -path_delay min]
        if {$path eq ""} { stop "$name $edge: no path from a register" }
        set launched 0
        foreach clock [dict get $register_clocks $related] {
            if {[regexp " $clock \\^ " [lindex $path 2]]} { set launched 1 }
        }
        if {!$launched} { stop "$name $edge: not launched by a rising [dict get $register_clocks $related] edge" }
        set expected [lindex $path 1]
        set value [at_load {*}[dict get $arcs $key] $output_load]
        set difference [expr {$value - $expected}]
        check {$difference >= -$output_below && $difference <= $output_above} \
            [format "%-14s %-4s %-12s to %-7s model %9.3f ps  block %9.3f ps at %s fF" $name $edge clock-to-out $related $value $expected $output_load]
        incr compared
        if {[dict exists $late_arcs $key]} {
            set late [expr {[at_load {*}[dict get $late_arcs $key] $output_load] - $value}]
            if {$late > $gap} {
                set gap $late
                set gap_arc "$name $edge"
            }
        }
    }
}

# hold arcs against the block's minimum paths from each input
foreach {name related} $inputs {
    set arcs [dict get $pins $name]
    foreach edge {rise fall} {
        set key [list hold_rising $related $edge]
        if {![dict exists $arcs $key]} continue
        set hold [worst -${edge}_from [get_ports $name] -to [get_clocks [dict get $register_clocks $related]] -path_delay min]
        if {$hold eq ""} { stop "$name $edge: no path to a register" }
        set value [dict get $arcs $key]
        set expected [expr {-[lindex $hold 0]}]
        check {abs($value - $expected) <= $check_tolerance} \
            [format "%-14s %-4s %-12s to %-7s model %9.3f ps  block %9.3f ps" $name $edge hold_rising $related $value $expected]
        incr compared
    }
}

check {$compared > 0} "$compared arcs compared with the block at $corner"
puts [format "note: the late model's clock-to-output exceeds the early one by up to %.1f ps at %s (%s)" $gap $corner $gap_arc]
if {$failures} {
    puts "EARLY MODEL CHECK FAIL at $corner: $failures failures"
    exit 1
}
puts "EARLY MODEL CHECK PASS at $corner"
