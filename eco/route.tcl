# detailed route of the nets that the ECO changed; every other wire is kept
source eco/setup.tcl
read_eco_stage place
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set report $eco/reports/route

detailed_route -output_drc $report.drc.rpt -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} { error "detailed routing left nets open" }
global_connect
check_supplies
write_db $eco/route.odb

# timing with extracted parasitics
extract_eco route
free_scan_enable
report_clock_slack $report.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
router_violations $report.drc.rpt
