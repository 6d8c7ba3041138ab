source flow/route_setup.tcl
read_routed_stage global_route
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir build/flow/reports
set report build/flow/reports/route

if {![grt::have_routes]} { error "build/flow/global_route.odb holds no global route" }

# detailed route, on the layers set above
detailed_route -output_drc $report.drc.rpt -output_maze $report.maze.log \
    -drc_report_iter_step 10 -verbose 1

if {![design_is_routed]} { error "detailed routing left nets open" }
report_design_area
global_connect
check_supplies
write_stage route

# timing with extracted parasitics
extract_routed route
report_clock_slack $report.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

# router violations
set violations 0
if {[file exists $report.drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type} [read [open $report.drc.rpt]]]
}
puts "router violations $violations"
if {$violations > 0} { error "detailed routing leaves $violations violations, see $report.drc.rpt" }
