# stages of the ECO read and write under build/eco1
source flow/route_setup.tcl
set eco build/eco1
file mkdir $eco/reports

proc read_eco_stage {name {corners {slow fast}} {parasitics ""}} {
    read_db $::eco/$name.odb
    define_corners_of func $corners
    set ::corners $corners
    if {$parasitics ne ""} {
        foreach corner $corners { read_spef -corner $corner $::eco/$parasitics.spef }
    }
    set ::clock_tree_built 1
    read_constraints $::func_sdc
    source $::platform/setRC.tcl
    set_clock_wire_rc
    set_power_layer_rc
    set_propagated_clock [all_clocks]
}

# The extraction rules hold no via resistance, so the cuts take the platform's values first.
# Extraction drops the router's patches from the database in memory, so a stage writes its
# database before it extracts and never after.
proc extract_eco {name} {
    set tech [ord::get_db_tech]
    foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [$tech findLayer $cut] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::eco/$name.spef
    foreach corner $::corners { read_spef -corner $corner $::eco/$name.spef }
}

proc router_violations {file} {
    set violations 0
    if {[file exists $file]} {
        set violations [regexp -all -line {^\s*violation type} [read [open $file]]]
    }
    puts "router violations $violations"
    if {$violations > 0} { error "the route leaves $violations violations, see $file" }
}
