# ECO 1 on release 1.2's final database: the patched registers' fan-in cones, placed, clocked,
# stitched into scan and repaired, then routed globally; only the changed nets lose their wires.
source eco/setup.tcl
package require json
set report $eco/reports/place
read_routed_stage final {slow fast} "" final
free_scan_enable
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cells and connections of the release
proc pin_names {net} {
    return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
}
remove_fillers
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set connections {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { dict set connections [$net getName] [pin_names $net] }
}

# Database names escape the brackets of flattened names; the netlist's do not.
proc plain {name} { return [string map {\\[ [ \\] ]} $name] }
proc escaped {name} { return [string map {[ \\[ ] \\]} $name] }
set instances {}
foreach inst [$block getInsts] { dict set instances [plain [$inst getName]] $inst }
proc instance {name} {
    if {![dict exists $::instances $name]} { error "eco: no cell $name in the database" }
    return [dict get $::instances $name]
}
proc pin_of {path} {
    regexp {^(.*)/([^/]+)$} $path -> name pin
    set iterm [[instance $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $path in the database" }
    return $iterm
}

global_route -start_incremental

# the patch
set patch [json::json2dict [read [open $eco/cones.json]]]

# new registers: the scan twin of the synthesised flop, under the register's own name
set scan_twin {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L}
set new_registers {}
foreach register [dict get $patch new_registers] {
    set name [dict get $register name]
    set master [$db findMaster [dict get $scan_twin [dict get $register master]]]
    set inst [odb::dbInst_create $block $master [escaped $name]]
    dict set instances $name $inst
    lappend new_registers $inst
}

# nets at the cones' edge are the database's; an output without a net gets one
set nets {}
set created 0
dict for {net source} [dict get $patch boundary] {
    switch [dict get $source kind] {
        pin {
            set iterm [pin_of [dict get $source name]]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block eco1_net_[incr created]]
            }
            dict set nets $net [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm [dict get $source name]]
            if {$bterm eq "NULL"} { error "eco: no port [dict get $source name]" }
            dict set nets $net [$bterm getNet]
        }
        net {
            set database_net [$block findNet [escaped [dict get $source name]]]
            if {$database_net eq "NULL"} { set database_net [$block findNet [dict get $source name]] }
            if {$database_net eq "NULL"} { error "eco: no net [dict get $source name] in the database" }
            dict set nets $net $database_net
        }
        default { error "eco: constant $net at the cones' edge" }
    }
}
proc net_of {net} {
    if {![dict exists $::nets $net]} {
        dict set ::nets $net [odb::dbNet_create $::block eco1_net_[incr ::created]]
    }
    return [dict get $::nets $net]
}

# cone cells, named in order
set added {}
set index 0
foreach cell [dict get $patch cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} { error "eco: no master [dict get $cell master]" }
    set inst [odb::dbInst_create $block $master eco1_cell_[incr index]]
    lappend added $inst
    dict for {pin net} [dict get $cell pins] {
        [$inst findITerm $pin] connect [net_of $net]
    }
}

# register inputs move to the new cones; the old cones lose those loads
set orphans {}
foreach change [dict get $patch changed] {
    set iterm [pin_of [dict get $change endpoint]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend orphans $old
    }
    $iterm connect [net_of [dict get $change net]]
}
foreach inst $new_registers {
    set name [plain [$inst getName]]
    foreach register [dict get $patch new_registers] {
        if {[dict get $register name] ne $name} continue
        [$inst findITerm QN] connect [net_of [dict get $register pins QN]]
    }
}

# dead gates: a cell whose outputs reach nothing goes, and its inputs are looked at again
proc removable {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|fake)} $master]} { return 0 }
    return [expr {![$inst isFixed]}]
}
proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}
set removed {}
while {[llength $orphans]} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[catch {$net getName}] || [has_loads $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![removable $driver]} continue
    set live 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} { set live 1 }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    set outputs [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"} }]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
            odb::dbNet_destroy $output
        }
    }
    foreach input $inputs {
        if {[lsearch -exact $orphans $input] < 0} { lappend orphans $input }
    }
}
puts "eco: [llength [dict get $patch cells]] cone cells and [llength $new_registers] registers added,\
    [llength $removed] dead cells removed"

# first places: the middle of each new cell's placed neighbours, a few passes over the cones
proc neighbours_centre {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
            lassign [$neighbour getLocation] nx ny
            set x [expr {$x + $nx}]
            set y [expr {$y + $ny}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set x [expr {$x + [$box xMin]}]
            set y [expr {$y + [$box yMin]}]
            incr count
        }
    }
    if {!$count} { return "" }
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}
set new_cells [concat $new_registers $added]
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_cells {
        set centre [neighbours_centre $inst]
        if {$centre eq ""} continue
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} { error "eco: [$inst getName] has no placed neighbour" }
}

# clock: each new register takes the xclk register-tree leaf whose buffer is nearest
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_xclk_regs [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set leaves $net [[$iterm getInst] getLocation] }
    }
}
proc nearest_leaf {inst} {
    lassign [$inst getLocation] x y
    set best ""
    dict for {net location} $::leaves {
        lassign $location lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Only new cells may move: every other cell is locked while they are legalized.
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $new_registers {
    set leaf [nearest_leaf $inst]
    [$inst findITerm CLK] connect $leaf
    puts "eco: [$inst getName] clocked from [$leaf getName]"
}

# scan: the new registers join the xclk chain that passes nearest to them, after the flop of
# that chain nearest to their middle, in nearest-neighbour order; chain count and ports stay
set chains [json::json2dict [read [open build/flow/scan_chains.json]]]
set x 0
set y 0
foreach inst $new_registers {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix / double([llength $new_registers])}]
    set y [expr {$y + $iy / double([llength $new_registers])}]
}
set best ""
foreach chain $chains {
    lassign $chain number scan_in scan_out flops
    if {$number > 12} continue
    set position 0
    foreach name [lrange $flops 0 end-1] {
        lassign [[instance $name] getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set chosen [list $number $position]
        }
        incr position
    }
}
lassign $chosen chain_number position
set chain [lindex $chains $chain_number]
set flops [lindex $chain 3]
set previous [instance [lindex $flops $position]]
set next [instance [lindex $flops [expr {$position + 1}]]]
set order {}
set remaining $new_registers
set last $previous
while {[llength $remaining]} {
    lassign [$last getLocation] lx ly
    set nearest ""
    foreach inst $remaining {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $lx) + abs($iy - $ly)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    lappend order $nearest
    set remaining [lsearch -all -inline -not -exact $remaining $nearest]
    set last $nearest
}
set enable [[$previous findITerm SE] getNet]
set scan_net [[$previous findITerm QN] getNet]
[$next findITerm SI] disconnect
foreach inst $order {
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $scan_net
    set scan_net [[$inst findITerm QN] getNet]
}
[$next findITerm SI] connect $scan_net
set names [lmap inst $order { plain [$inst getName] }]
set flops [concat [lrange $flops 0 $position] $names [lrange $flops [expr {$position + 1}] end]]
lset chains $chain_number 3 $flops
puts "eco: [llength $order] registers join scan chain $chain_number after [lindex $flops $position],\
    [llength $flops] flops in it now"
set stream [open $eco/scan_chains.json w]
puts $stream "\["
set lines {}
foreach chain $chains {
    lassign $chain number scan_in scan_out flops
    set quoted [join [lmap name $flops { string cat \" $name \" }] ", "]
    lappend lines "\[$number, \"$scan_in\", \"$scan_out\", \[$quoted\]\]"
}
puts $stream [join $lines ",\n"]
puts $stream "\]"
close $stream

report_clock_slack $report.before_repair.txt

# slew and capacitance of the new logic
# The synthesised cones have small cells and no wire buffers. On placement estimates, with the
# slew limit lowered from 320 to 220 ps for the estimate's error, each miss on a changed net
# first takes the largest size of its driver's cell in the fastest threshold voltage, when the
# driver is new; otherwise, or when that is not enough, a BUFx4f goes beside the driver for the
# new loads. The first route, without this, left 346 to 706 ps of slew on the read path's nets.
# repair_design cannot do it here, since it buffers in front of the release's cells, which must
# not change (RSZ-3006).
# Each round times a copy of the database in a process of its own (eco/electrical.tcl), because
# placement estimates in this session, beside the incremental global route, stop the next
# change (EST-0104).
proc electrical_misses {{parasitics placement}} {
    write_db $::eco/electrical.odb
    exec env ELECTRICAL_DB=$::eco/electrical.odb ELECTRICAL_OUT=$::eco/reports/electrical.txt \
        ELECTRICAL_PARASITICS=$parasitics \
        [info nameofexecutable] -no_init -exit -threads [sta::thread_count] eco/electrical.tcl >@ stdout 2>@ stderr
    set nets {}
    foreach pin [split [string trim [read [open $::eco/reports/electrical.txt]]] \n] {
        if {$pin eq ""} continue
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set name [$net getName]
        if {[dict exists $::connections $name] && [dict get $::connections $name] eq [pin_names $net]} continue
        dict set nets $name $net
    }
    return [dict values $nets]
}
proc largest_fastest {master} {
    if {![regexp {^(.*?)(x\d+f?|xp\d+)_ASAP7_75t_(L|R|SL)$} $master -> stem size vt]} { return "" }
    set best ""
    set best_drive 0
    foreach candidate [get_lib_cells */${stem}x*_ASAP7_75t_SL] {
        set name [get_name $candidate]
        if {![regexp "^${stem}x(\\d+)f?_ASAP7_75t_SL\$" $name -> drive]} continue
        if {$drive > 4 || $drive <= $best_drive} continue
        set best $name
        set best_drive $drive
    }
    return $best
}
set resized_new 0
set wire_buffers 0
set buffered {}
for {set round 0} {$round < 3} {incr round} {
    set misses [electrical_misses]
    puts "eco: round $round, [llength $misses] changed nets over 220 ps of slew or 30 fF"
    if {![llength $misses]} break
    foreach net $misses {
        set name [$net getName]
        if {[dict exists $buffered $name]} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {![dict exists $cells [[$iterm getInst] getName]] || ![dict exists $connections $name]} {
                lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {$driver eq "" || ![llength $loads]} continue
        set inst [$driver getInst]
        if {$round == 0 && ![dict exists $cells [$inst getName]] && ![string match eco1_wire* [$inst getName]]} {
            set larger [largest_fastest [[$inst getMaster] getName]]
            if {$larger ne "" && $larger ne [[$inst getMaster] getName]} {
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$larger] 0]
                incr resized_new
                continue
            }
        }
        lassign [$driver getAvgXY] found dx dy
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [get_nets $name] -load_pins $loads \
            -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] \
            -buffer_name eco1_wire_$wire_buffers -net_name eco1_wire_net_$wire_buffers
        dict set buffered $name 1
        incr wire_buffers
    }
}
puts "eco: $resized_new new cells resized, $wire_buffers buffers on new nets"
foreach net [electrical_misses] {
    puts "eco: [$net getName] still over 220 ps of slew or 30 fF on the estimate"
}

# the repair's cells are legalized before the hold repair
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement

# Hold at the changed register inputs and the moved scan inputs, at the fast corner: delay
# cells in front of each one that is under the margin. The new nets have no wires yet, and the
# release's own hold repair is not repeated, so repair_timing -hold is not used here (with the
# release's cells untouchable it also stops on their outputs, RSZ-3009).
set hold_margin 15
set hold_pins {}
foreach change [dict get $patch changed] {
    set iterm [pin_of [dict get $change endpoint]]
    lappend hold_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
foreach inst [concat $order [list $next]] { lappend hold_pins "[$inst getName]/SI" }

# the flops of each leaf that took a new register now see their clock a little later
set leaf_nets {}
foreach inst $new_registers { dict set leaf_nets [[[$inst findITerm CLK] getNet] getName] 1 }
foreach name [dict keys $leaf_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $new_registers $inst] >= 0 || [$iterm isOutputSignal]} continue
        foreach pin {D SI} {
            if {[$inst findITerm $pin] ne "NULL"} { lappend hold_pins "[$inst getName]/$pin" }
        }
    }
}
proc hold_slack {pin} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay min -scenes fast -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}
set delay_cells 0
unset_dont_use [get_lib_cells $hold_cells]
foreach pin $hold_pins {
    set before [hold_slack $pin]
    if {$before eq ""} { error "eco: no hold path to $pin" }
    for {set added 0} {$added < 8 && [hold_slack $pin] < $hold_margin} {incr added} {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        lassign [$iterm getAvgXY] found px py
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [get_nets [[$iterm getNet] getName]] \
            -load_pins [get_pins $pin] -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
            -buffer_name eco1_hold_$delay_cells -net_name eco1_hold_net_$delay_cells
        incr delay_cells
    }
    if {$added} {
        puts [format "eco: %s hold %.1f ps, %.1f ps after %d delay cells" $pin $before [hold_slack $pin] $added]
    }
}
set_dont_use [get_lib_cells $hold_cells]
puts "eco: $delay_cells delay cells for hold"

# the repair's buffers are legalized like the cones
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $cells $name] 2]
    }
}
check_placement -verbose

# what changed
set moved {}
set resized {}
set new_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        lappend new_names $name
        continue
    }
    lassign [dict get $cells $name] master location
    if {$master ne [[$inst getMaster] getName]} { lappend resized $name }
    if {$location ne [$inst getLocation]} { lappend moved $name }
}
if {[llength $moved] || [llength $resized]} {
    error "eco: [llength $moved] cells of the release moved and [llength $resized] resized, first [lindex [concat $moved $resized] 0]"
}

# The router keeps every wire it finds, so the wires of each net whose pins changed are removed.
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $connections $name] && [dict get $connections $name] eq [pin_names $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $report.overflow.rpt

# slew on global-route estimates
# The placement estimate saw few of the routed slew misses; the global route's estimate of the
# same placement found all 313 of them over 220 ps (eco/slew_estimate.tcl). Each round repairs
# the changed nets over 220 ps there, in the same way as above, a net already buffered taking a
# second buffer at the middle of its new loads, and routes the changed nets globally again.
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set second_buffers 0
for {set round 0} {$round < 2} {incr round} {
    set misses [electrical_misses global_routing]
    puts "eco: global-route round $round, [llength $misses] changed nets over 220 ps of slew or 30 fF"
    if {![llength $misses]} break
    global_route -start_incremental
    foreach net $misses {
        set name [$net getName]
        set driver ""
        set loads {}
        set x 0.0
        set y 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {![dict exists $cells [[$iterm getInst] getName]] || ![dict exists $connections $name]} {
                lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                lassign [$iterm getAvgXY] found lx ly
                set x [expr {$x + $lx}]
                set y [expr {$y + $ly}]
            }
        }
        if {$driver eq "" || ![llength $loads]} continue
        set inst [$driver getInst]
        if {![dict exists $cells [$inst getName]] && ![string match eco1_wire* [$inst getName]]} {
            set larger [largest_fastest [[$inst getMaster] getName]]
            if {$larger ne "" && $larger ne [[$inst getMaster] getName]} {
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$larger] 0]
                incr resized_new
                continue
            }
        }
        if {[dict exists $buffered $name] || [string match eco1_wire* [$inst getName]]} {
            set location [list [expr {$x / [llength $loads] / $dbu}] [expr {$y / [llength $loads] / $dbu}]]
            incr second_buffers
        } else {
            lassign [$driver getAvgXY] found dx dy
            set location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
        }
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [get_nets $name] -load_pins $loads \
            -location $location -buffer_name eco1_wire_$wire_buffers -net_name eco1_wire_net_$wire_buffers
        dict set buffered $name 1
        incr wire_buffers
    }
    detailed_placement
    global_route -end_incremental
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $cells $name] 2]
    }
}
check_placement -verbose
puts "eco: $resized_new new cells resized, $wire_buffers buffers on new nets, $second_buffers of them at the loads"
set new_names {}
foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} { lappend new_names [$inst getName] }
}
write_db $eco/place.odb

# record of the change
set stream [open $eco/changes.json w]
puts $stream [format {{"added": [%s],
 "removed": [%s],
 "rerouted": [%s]}} \
    [join [lmap name $new_names { string cat \" [string map {\\ \\\\} $name] \" }] ", "] \
    [join [lmap item $removed { string cat \" [string map {\\ \\\\} [lindex $item 0]] \" }] ", "] \
    [join [lmap name $rerouted { string cat \" [string map {\\ \\\\} $name] \" }] ", "]]
close $stream
puts "eco: [llength $new_names] cells added, [llength $removed] removed, [llength $rerouted] nets to route"

# timing with the release's wires and the new nets unwired, both corners
report_clock_slack $report.after_repair.txt
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco1_*]] -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco1_*]] -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $report.hold.rpt
