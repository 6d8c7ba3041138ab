source flow/setup.tcl
read_stage place
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir build/flow/reports
set chain_file build/flow/scan_chains.json
set report_file build/flow/reports/scan_stitch.txt
source scripts/scan_stitch.tcl

# long hops between strips and halves, and the port nets
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
check_supplies
write_stage scan_stitch
