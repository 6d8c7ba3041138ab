# Run from the project's root:
#   CHECK_CORNER=SS CHECK_LIB=build/flow/views/xbar_SS.lib openroad -no_init -exit scripts/check_views_model.tcl
# Optional: CHECK_DB, CHECK_SPEF (default the final database and its parasitics), CHECK_OUT.

set corner $::env(CHECK_CORNER)
set model $::env(CHECK_LIB)
set database build/flow/final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set spef build/flow/final.spef
if {[info exists ::env(CHECK_SPEF)]} { set spef $::env(CHECK_SPEF) }
set out build/checks/views
if {[info exists ::env(CHECK_OUT)]} { set out $::env(CHECK_OUT) }
file mkdir $out

# corners of the specification: voltage and temperature
set conditions {SS {0.63 100} TT {0.7 25} FF {0.77 0}}

# sample ports of each interface, with the clock of their registers inside the block
set samples {
    in_data[0] xclk  in_data[263] xclk  in_data[511] xclk  in_barrier xclk
    out_data[0] xclk  out_data[300] xclk  out_data[511] xclk  cfg_clk_phase xclk
    axi_awvalid cfg_clk  axi_awaddr[11] cfg_clk  axi_wdata[0] cfg_clk  axi_wdata[31] cfg_clk
    axi_wstrb[3] cfg_clk  axi_arvalid cfg_clk  axi_rready cfg_clk  axi_bready cfg_clk
    axi_awready cfg_clk  axi_bvalid cfg_clk  axi_bresp[1] cfg_clk  axi_rdata[0] cfg_clk
    axi_rdata[31] cfg_clk  axi_rvalid cfg_clk
    pt_in[0] pt_clk  pt_in[160] pt_clk  pt_in[319] pt_clk
    pt_out[0] pt_clk  pt_out[160] pt_clk  pt_out[319] pt_clk
}
# the model's clock pin of each register clock
# cfg_clk is made inside the block, so the model gives its arcs against the xclk pin, where a
# cfg_clk edge is also an xclk edge. The block is timed against the same pin, from xclk port
# delays to the cfg_clk registers, because a delay on cfg_clk would count from the divider's
# gate and leave out the 100 ps ahead of it.
set model_clock {xclk xclk cfg_clk xclk pt_clk pt_clk}

# tolerances, in ps
# Setup and hold come from the same timer, parasitics and libraries, so only the model's
# printed decimals are left. Clock-to-output is read from the model's load table at the SDC's
# 10 fF. The table leaves the port's own wire out of the driver's load and is interpolated
# linearly between its 5.76 and 11.52 fF points, so it reads up to 2.6 ps early on this block.
set check_tolerance 0.5
set output_tolerance 4.0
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

proc stop {message} {
    puts "FAIL  check could not run: $message"
    exit 1
}

source scripts/liberty_text.tcl

# model
if {![file readable $model]} { stop "$model is missing" }
set stream [open $model]
set text [read $stream]
close $stream
if {![dict exists $conditions $corner]} { stop "unknown corner $corner" }
lassign [dict get $conditions $corner] voltage temperature
regexp {library\s*\(\s*"?([^")]+)"?\s*\)} $text -> library_name
check {[info exists library_name] && $library_name eq "xbar_$corner"} "library name [expr {[info exists library_name] ? $library_name : {none}}], expected xbar_$corner"
set model_voltage [attribute $text nom_voltage]
set model_temperature [attribute $text nom_temperature]
check {$model_voltage ne "" && abs($model_voltage - $voltage) < 1e-6} "nom_voltage '$model_voltage' V at $corner, expected $voltage"
check {$model_temperature ne "" && abs($model_temperature - $temperature) < 1e-6} "nom_temperature '$model_temperature' C at $corner, expected $temperature"
set cells [groups $text cell]
check {[llength $cells] == 2 && [lindex $cells 0] eq "xbar"} "one cell, xbar"
set pins [groups [lindex $cells 1] pin]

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

# Clocks and modes as in the functional constraints, without port delays, driving cells,
# uncertainty or derates, which the model leaves to the chip. The loads are set before the
# parasitics are read, because a later load is not timed until they are read again.
set constraints {}
set stream [open constraints/func.sdc]
foreach line [split [read $stream] \n] {
    if {[regexp {^(create_clock|create_generated_clock|set cfg_clk_pin |set_case_analysis|set_load)} $line]} {
        lappend constraints $line
    }
}
close $stream
lappend constraints "set_propagated_clock \[all_clocks\]"
set stream [open $out/model_check_$corner.sdc w]
puts $stream [join $constraints \n]
close $stream
sta::redirect_string_begin
read_sdc $out/model_check_$corner.sdc
set warnings [sta::redirect_string_end]
if {[regexp {WARNING|ERROR} $warnings]} { stop "constraints of the check: $warnings" }
foreach clock {xclk cfg_clk pt_clk} {
    if {[llength [get_clocks -quiet $clock]] != 1} { stop "no clock $clock in constraints/func.sdc" }
}
if {![file readable $spef]} { stop "$spef is missing" }
read_spef $spef

# worst path of a query, as {slack arrival tag} in ps
# A path is read at once, because the next query frees it.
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

# arcs at each sample
set compared 0
set hold_gap 0.0
foreach {name clock} $samples {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} { stop "no port $name" }
    set related [dict get $model_clock $clock]
    set arcs [model_arcs $pins $name]
    check {[dict size $arcs] > 0} "$name has arcs in the model"
    if {![dict size $arcs]} continue
    set period [get_property [get_clocks $related] period]

    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $related $port
        foreach edge {rise fall} {
            set setup [worst -${edge}_from $port -to [get_clocks $clock] -path_delay max]
            set hold [worst -${edge}_from $port -to [get_clocks $clock] -path_delay min]
            if {$setup eq "" || $hold eq ""} { stop "$name $edge: no path to a $clock register" }
            foreach {type expected} [list setup_rising [expr {$period - [lindex $setup 0]}] \
                    hold_rising [expr {-[lindex $hold 0]}]] {
                set key [list $type $related $edge]
                set value [expr {[dict exists $arcs $key] ? [dict get $arcs $key] : "none"}]
                check {$value ne "none" && abs($value - $expected) <= $check_tolerance} \
                    [format "%-14s %-4s %-12s to %-7s model %9s ps  block %9.3f ps" $name $edge $type $related $value $expected]
                incr compared
            }
        }
    } else {
        set_output_delay 0 -clock $related $port
        foreach edge {rise fall} {
            set path [worst -${edge}_to $port -path_delay max]
            if {$path eq ""} { stop "$name $edge: no path from a $clock register" }
            if {![regexp " $clock \\^ " [lindex $path 2]]} { stop "$name $edge: not launched by a rising $clock edge" }
            set expected [lindex $path 1]
            set key [list rising_edge $related $edge]
            set value none
            if {[dict exists $arcs $key]} { set value [format %.3f [at_load {*}[dict get $arcs $key] $output_load]] }
            check {$value ne "none" && abs($value - $expected) <= $output_tolerance} \
                [format "%-14s %-4s %-12s to %-7s model %9s ps  block %9.3f ps at %s fF" $name $edge clock-to-out $related $value $expected $output_load]
            incr compared

            # gap to the earliest arrival, which the early model carries
            set early [worst -${edge}_to $port -path_delay min]
            if {$early eq ""} { stop "$name $edge: no early path" }
            if {$value ne "none"} {
                set gap [expr {$value - [lindex $early 1]}]
                if {$gap > $hold_gap} { set hold_gap $gap }
                puts [format "note: %-14s %-4s early clock-to-out %9.3f ps, %.3f ps below the model" $name $edge [lindex $early 1] $gap]
            }
        }
    }
}

check {$compared > 0} "$compared arcs compared at $corner"
puts [format "note: the model's clock-to-output exceeds the early arrival by up to %.1f ps at %s" $hold_gap $corner]
if {$failures} {
    puts "MODEL CHECK FAIL at $corner: $failures failures"
    exit 1
}
puts "MODEL CHECK PASS at $corner"
