# fill, final database, DEF, netlist and parasitics of the ECO
source eco/setup.tcl
read_eco_stage hold {slow fast} hold
set report $eco/reports/final

# fill, as the release's finish stage places it
set fillers {}
foreach vt {L R SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
check_placement -verbose

global_connect
check_supplies
if {![design_is_routed]} { error "the routed database has open nets" }
report_design_area

# final database, DEF and netlist, written before any extraction
write_db $eco/final.odb
write_def $eco/final.def
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} { lappend physical [$cell getName] }
    }
}
write_verilog -remove_cells $physical $eco/final.v

# timing with extracted parasitics
extract_eco final
report_clock_slack $report.timing.txt
