source flow/setup.tcl
read_stage place
file mkdir build/flow/reports
set report build/flow/reports/place

estimate_parasitics -placement

# timing at SS with the derates and uncertainty of the functional constraints
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
sta::redirect_string_begin
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
set unconstrained [sta::redirect_string_end]
# the asynchronous resets have no input delay, because set_max_delay alone bounds them
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set missing [sta::redirect_string_end]
foreach line [split $missing "\n"] {
    set port [string trim $line]
    if {$port eq "" || [string match Warning* $port] || $port in {xrst_n axi_aresetn}} continue
    append unconstrained "input port without a delay: $port\n"
}
set stream [open $report.check_setup.rpt w]
puts -nonewline $stream $unconstrained$missing
close $stream

set summary [open $report.summary.txt w]
foreach clock {xclk cfg_clk pt_clk} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts $summary [format "%-8s wns %8.1f ps  tns %10.1f ps  failing endpoints %d" $clock $worst $total $failing]
}

# size
set block [ord::get_db_block]
set cells 0
set taps 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_WELLTAP"} { incr taps; continue }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $summary [format "placed cells %d (taps %d left out), cell area %.1f um2" $cells $taps $area]
close $summary
puts [read [open $report.summary.txt]]

# an unconstrained endpoint, an unclocked register or a loop stops the flow
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "check_setup found timing that the constraints leave open"
}
