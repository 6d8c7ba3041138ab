# Last hold repair on the routed ECO: each mode is timed at the fast corner alone in a process
# of its own, as sign-off times it, and an endpoint under 3 ps in either mode gets delay cells
# in front of it. With none, the routed database passes through.
source eco/setup.tcl
set report $eco/reports/hold
set limit 3
set listed {}
foreach mode {func shift} {
    exec env HOLD_STAGE=route HOLD_MODE=$mode HOLD_LIMIT=$limit HOLD_OUT=$report.$mode.txt \
        [info nameofexecutable] -no_init -exit -threads [sta::thread_count] eco/hold_mode.tcl >@ stdout 2>@ stderr
    foreach {pin slack} [read [open $report.$mode.txt]] {
        if {![string is double -strict $slack]} { error "$report.$mode.txt: unreadable line '$pin $slack'" }
        if {![dict exists $listed $pin] || $slack < [dict get $listed $pin]} { dict set listed $pin $slack }
    }
}
puts "eco: [dict size $listed] endpoints under $limit ps at the fast corner in either mode"
if {![dict size $listed]} {
    file copy -force $eco/route.odb $eco/hold.odb
    file copy -force $eco/route.spef $eco/hold.spef
    exit
}

read_eco_stage route {slow fast} route
free_scan_enable
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc pin_names {net} {
    return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
}
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set connections {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { dict set connections [$net getName] [pin_names $net] }
}
global_route -start_incremental

# one delay cell per 8 ps missing, at least one
unset_dont_use [get_lib_cells $hold_cells]
set added 0
dict for {pin slack} $listed {
    set count [expr {max(1, int(ceil(($limit + 5 - $slack) / 8.0)))}]
    for {set index 0} {$index < $count} {incr index} {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        lassign [$iterm getAvgXY] found px py
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [get_nets [[$iterm getNet] getName]] \
            -load_pins [get_pins $pin] -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
            -buffer_name eco1_hold_route_$added -net_name eco1_hold_route_net_$added
        incr added
    }
    puts [format "eco: %s %.1f ps, %d delay cells" $pin $slack $count]
}
set_dont_use [get_lib_cells $hold_cells]

foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set_placement_padding -masters HB1xp67_ASAP7_75t_R -left 1 -right 1
detailed_placement
set_placement_padding -masters HB1xp67_ASAP7_75t_R -left 0 -right 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $cells $name] 2]
    }
}
check_placement -verbose
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $connections $name] && [dict get $connections $name] eq [pin_names $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# A new cell changes the pin access of the cells beside it, and the router then stops with
# DRT-1231 on their routed pins, so the signal nets of cells within a micron lose their wires too.
set margin [expr {$dbu}]
set neighbours {}
foreach inst [$block getInsts] {
    if {![string match eco1_hold_route_* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $margin || [$near xMin] > [$box xMax] + $margin} continue
        if {[$near yMax] < [$box yMin] - $margin || [$near yMin] > [$box yMax] + $margin} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend neighbours [$net getName]
            }
        }
    }
}
puts "eco: [llength $neighbours] nets beside the delay cells routed again: [lsort $neighbours]"
global_route -end_incremental
detailed_route -output_drc $report.drc.rpt -verbose 1
if {![design_is_routed]} { error "the hold repair's route left nets open" }
global_connect
check_supplies
write_db $eco/hold.odb
extract_eco hold
report_clock_slack $report.timing.txt
router_violations $report.drc.rpt
