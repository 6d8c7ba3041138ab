# Clock ECO on the routed database: each memory's clock branch is brought to its planned offset
# at SS with the extracted parasitics.
#
# A round (CLOCK_ECO_ROUND = 1, 2, ...) reads the routed database with its extracted wires (the
# route stage's in round 1, the clock ECO's after that) and first tries the threshold voltages of
# the branch's two buffers, which keeps every footprint and wire. A branch that stays more than
# reroute_margin from its plan (the tolerance, in the last round that may change cells) is
# changed: a late branch takes the tap one level up the tree
# (its feed buffer moves onto the input net of the buffer that drove it) when that gains enough,
# and a repeater halfway along its last net otherwise; an early one gets a buffer in front of its
# memory buffer. The round then legalizes new cells with every other cell locked, routes the
# changed nets again (incremental global route, detailed route), writes the database and
# extracts it. The next round reads those wires and
# starts again. A round with nothing to change, or the last one, only sets threshold voltages.
#
# Run without CLOCK_ECO_ROUND, the script runs the rounds one process each, since extraction
# drops the router's patches from the database in memory, so that a process never writes its
# database after it has extracted.
source flow/route_setup.tcl
file mkdir build/flow/reports
set report build/flow/reports/clock_eco.txt
set status_file build/flow/reports/clock_eco.status
set rounds 3

if {![info exists ::env(CLOCK_ECO_ROUND)]} {
    file delete -force $report $status_file
    set status ""
    for {set round 1} {$round <= $rounds + 1} {incr round} {
        exec env CLOCK_ECO_ROUND=$round CLOCK_ECO_LAST=[expr {$round > $rounds}] [info nameofexecutable] \
            -no_init -exit -threads [sta::thread_count] flow/clock_eco.tcl >@ stdout 2>@ stderr
        set status [string trim [read [open $status_file]]]
        puts "clock_eco: round $round $status"
        # a round whose route stopped on a pin without access point runs again, at most four times
        for {set attempt 1} {$attempt <= 4 && $status eq "pin access"} {incr attempt} {
            exec env CLOCK_ECO_ROUND=$round CLOCK_ECO_LAST=[expr {$round > $rounds}] CLOCK_ECO_ACCESS=$attempt \
                [info nameofexecutable] -no_init -exit -threads [sta::thread_count] flow/clock_eco.tcl >@ stdout 2>@ stderr
            set status [string trim [read [open $status_file]]]
            puts "clock_eco: round $round again ($attempt), $status"
        }
        if {$status eq "done"} break
        if {$status ne "rerouted"} { error "clock ECO round $round ended with status '$status'" }
    }
    if {$status ne "done"} { error "clock ECO did not finish in [expr {$rounds + 1}] rounds" }
    puts [read [open $report]]
    exit
}

set round $::env(CLOCK_ECO_ROUND)
set last [expr {$::env(CLOCK_ECO_LAST) == 1}]
set access_file build/flow/reports/clock_eco$round.access.txt
set access_pins {}
if {[info exists ::env(CLOCK_ECO_ACCESS)]} {
    set access_pins [split [string trim [read [open $access_file]]] "\n"]
} else {
    file delete -force $access_file
}
set from [expr {$round == 1 ? "route" : "clock_eco"}]
file delete -force $status_file
read_routed_stage $from {slow} "" $from
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# offsets of the schedule at SS, in ps against the mean arrival of the unscheduled xclk flops;
# a branch further than reroute_margin from the plan after its threshold voltages gets a cell
set planned_offset -60.0
set tolerance 15.0
set reroute_margin 10.0

# No round checks a change made in the last round that may make one, and a repeater can make a
# branch later, so that round changes only a branch outside the tolerance.
set change_margin [expr {$round == $rounds ? $tolerance : $reroute_margin}]
set repeater_cell BUFx16f_ASAP7_75t_SL
set delay_cell BUFx4f_ASAP7_75t_R

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} { error "no clock arrival at [get_full_name $pin]" }
    return $value
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# unscheduled xclk flops: every xclk register but those behind the divider gate, the pass-through
# flops, the memories and the divider flop
set other {}
foreach pin [all_registers -clock {cfg_clk pt_clk} -edge_triggered -clock_pins] { dict set other [get_full_name $pin] 1 }
set reference {}
foreach pin [all_registers -clock xclk -edge_triggered -clock_pins] {
    if {[dict exists $other [get_full_name $pin]]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match u_clock_gen.divider_q* [$inst getName]]} continue
    lappend reference $pin
}
if {[llength $reference] < 1000} { error "only [llength $reference] unscheduled xclk flops found" }

# memory branches of flow/clock_taps.tcl: a feed buffer on the tree and a buffer at the memory
set branches {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name "[string map {\\ "" . _ \[ _ \] _} [$inst getName]]_clock"
    set buffers [list [$block findInst ${name}_feed_buffer] [$block findInst ${name}_buffer]]
    if {"NULL" in $buffers} { error "no clock branch buffers for [$inst getName]" }
    set pins {}
    foreach clock_pin {wclk rclk clk} {
        if {[$inst findITerm $clock_pin] ne "NULL"} { lappend pins [get_pins "[$inst getName]/$clock_pin"] }
    }
    lappend branches [list [$inst getName] $name $buffers $pins]
}

proc offset {pins} {
    return [expr {[mean [lmap pin $pins { arrival $pin }]] - [mean [lmap pin $::reference { arrival $pin }]]}]
}

# threshold voltage of each branch buffer
# A change of threshold voltage keeps each cell's footprint and pins, so the routing and the
# extracted parasitics stay valid, and the arrival timed here is the routed one. Each branch takes
# the pair that brings its memory closest to the planned offset, the faster pair on a tie.
set flavours {SL L R}
set lines [list "round $round, from the $from stage's database and extracted wires" \
    [format "%-48s %10s %10s  %s" memory before after "feed and memory buffers, cells added"]]
set misses 0
set corrections {}
foreach branch $branches {
    lassign $branch name stem_name buffers pins
    set before [offset $pins]
    set stems [lmap buffer $buffers { regsub {_ASAP7_75t_(SL|L|R)$} [[$buffer getMaster] getName] {_ASAP7_75t_} }]
    set best ""
    foreach feed $flavours {
        foreach local $flavours {
            foreach buffer $buffers stem $stems flavour [list $feed $local] {
                $buffer swapMaster [[ord::get_db] findMaster $stem$flavour]
            }
            set error [expr {abs([offset $pins] - $planned_offset)}]
            if {$best eq "" || $error < [lindex $best 0] - 0.5} { set best [list $error $feed $local] }
        }
    }
    lassign $best error feed local
    foreach buffer $buffers stem $stems flavour [list $feed $local] {
        $buffer swapMaster [[ord::get_db] findMaster $stem$flavour]
    }
    set after [offset $pins]
    if {abs($after - $planned_offset) > $tolerance} { incr misses }
    if {!$last && abs($after - $planned_offset) > $change_margin} {
        lappend corrections [list $stem_name {*}$buffers [expr {$after > $planned_offset ? "late" : "early"}] \
            [expr {$after - $planned_offset}]]
    }
    set added [llength [lmap inst [$block getInsts] {
        if {![string match ${stem_name}_eco_* [$inst getName]]} continue
        set inst
    }]]
    lappend lines [format "%-48s %10.1f %10.1f  %s, %d" [string map {\\ ""} $name] $before $after \
        [lmap buffer $buffers { [$buffer getMaster] getName }] $added]
}
lappend lines [format "unscheduled xclk flops: %d, mean arrival %.1f ps; planned offset %.0f ps within %.0f ps; %d memories outside" \
    [llength $reference] [mean [lmap pin $reference { arrival $pin }]] $planned_offset $tolerance $misses]

proc finish {status lines} {
    set stream [open $::report a]
    puts $stream [join $lines "\n"]
    close $stream
    puts [join $lines "\n"]
    set stream [open $::status_file w]
    puts $stream $status
    close $stream
}

if {![llength $corrections]} {
    write_stage clock_eco
    if {$from eq "route"} { file copy -force build/flow/route.spef build/flow/clock_eco.spef }
    finish done $lines
    exit
}

# cells and connections before the change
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

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# A late branch whose feed buffer hangs on a tree buffer's output moves its feed buffer's input
# one level up, onto that buffer's input net, when it is late by at least half of that buffer's
# stage (input to input, timed here). In run 5 deskew memories 0 and 1 sat 30 ps late with their
# feed buffers at the register tree's root buffer in the middle of the block, 160 um of feed net
# from their memory buffers on the west edge; the root buffer's stage took 39 ps. A repeater on
# that net made memory 0 later (-30.1 to -24.8 ps): the net's wire delay is less than a buffer's.
# Any other late branch: a repeater halfway along the net into its memory buffer, which halves
# the longest wire of the branch and gives both halves a new route. An early branch: a buffer of
# the slowest threshold voltage in front of its memory buffer, beside it.
foreach correction $corrections {
    lassign $correction stem_name feed_buffer memory_buffer kind error
    if {$kind eq "late"} {
        set feed_input [$feed_buffer findITerm A]
        set tap [$feed_input getNet]
        set tap_driver [net_driver $tap]
        set upper ""
        if {$tap_driver ne "" && [string match BUF* [[[$tap_driver getInst] getMaster] getName]]} {
            set upper [[[$tap_driver getInst] findITerm A] getNet]
            if {$upper eq "NULL" || [net_driver $upper] eq "" || [$upper getSigType] ne "CLOCK"} { set upper "" }
        }
        if {$upper ne ""} {
            set stage [expr {[arrival [get_pins "[$feed_buffer getName]/A"]] \
                - [arrival [get_pins "[[$tap_driver getInst] getName]/A"]]}]
            if {$error >= $stage / 2.0} {
                $feed_input disconnect
                $feed_input connect $upper
                puts [format "clock_eco: late branch of %s, %.1f ps: feed buffer %s moved from %s to %s (stage of %s, %.1f ps)" \
                    $stem_name $error [$feed_buffer getName] [$tap getName] [$upper getName] \
                    [[$tap_driver getInst] getName] $stage]
                continue
            }
        }
    }
    set input [$memory_buffer findITerm A]
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "no driver on [$net getName]" }
    lassign [iterm_xy $input] lx ly
    lassign [iterm_xy $driver] dx dy
    set count [llength [lmap inst [$block getInsts] {
        if {![string match ${stem_name}_eco_* [$inst getName]]} continue
        set inst
    }]]
    if {$kind eq "late"} {
        set cell $repeater_cell
        set location [list [expr {($lx + $dx) / 2.0 / $dbu}] [expr {($ly + $dy) / 2.0 / $dbu}]]
    } else {
        set cell $delay_cell
        set location [list [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]]
    }
    set inst [sta::sta_to_db_inst [insert_buffer -net [get_nets [$net getName]] \
        -load_pins [get_pins "[$memory_buffer getName]/A"] -buffer_cell $cell -location $location \
        -buffer_name ${stem_name}_eco_$count -net_name ${stem_name}_eco_net_$count]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    puts [format "clock_eco: %s branch of %s: %s %s at %.1f %.1f um on %s" $kind $stem_name $cell [$inst getName] \
        {*}$location [$net getName]]
}

# Only the new cells may move: every other cell is locked while they are legalized.
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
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
puts "clock_eco: [llength $rerouted] nets to route again: $rerouted"

# The router can stop with DRT-1231 on a routed pin that the change did not touch (seen on the
# 1.1 GHz grade, on a scan-enable pin 30 um from the new cells). The round then ends with status
# "pin access" and the pins in access_file, and runs again with the wires of every signal net
# on those pins' cells and on the cells within a micron of them removed. On the grade each such
# run stopped on another pin, and the fourth run removes the wires of every signal net and keeps
# their guides and the clock nets' wires.
set access_attempt [expr {[info exists ::env(CLOCK_ECO_ACCESS)] ? $::env(CLOCK_ECO_ACCESS) : 0}]
if {$access_attempt >= 4} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    puts "clock_eco: the wires of $cleared signal nets removed, to be routed again from their guides"
} elseif {[llength $access_pins]} {
    set blocked {}
    foreach pin $access_pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} { error "$access_file: no cell for pin $pin" }
        lappend blocked $inst
    }
    set neighbours {}
    foreach inst $blocked {
        set box [$inst getBBox]
        foreach other [$block getInsts] {
            set near [$other getBBox]
            if {[$near xMax] < [$box xMin] - $dbu || [$near xMin] > [$box xMax] + $dbu} continue
            if {[$near yMax] < [$box yMin] - $dbu || [$near yMin] > [$box yMax] + $dbu} continue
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
    puts "clock_eco: [llength $neighbours] nets at [llength $access_pins] pins without access routed again: [lsort -unique $neighbours]"
}
global_route -end_incremental -congestion_report_file build/flow/reports/clock_eco$round.overflow.rpt
utl::teeFileBegin build/flow/reports/clock_eco$round.route.log
set failed [catch {detailed_route -output_drc build/flow/reports/clock_eco$round.drc.rpt -verbose 1} message]
utl::teeFileEnd
if {$failed} {
    if {![string match *DRT-1231* $message]} { error $message }
    set found [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} \
        [read [open build/flow/reports/clock_eco$round.route.log]]]
    set pins [lsort -unique [concat $access_pins [lmap {line pin} $found { set pin }]]]
    if {![llength $found]} { error "DRT-1231 without a pin in build/flow/reports/clock_eco$round.route.log" }
    set stream [open $access_file w]
    puts $stream [join $pins "\n"]
    close $stream
    finish "pin access" [list "round $round: detailed route stopped with DRT-1231 at [join $pins {, }]; the round runs again"]
    exit
}
if {![design_is_routed]} { error "the clock ECO route left nets open" }
set violations 0
if {[file exists build/flow/reports/clock_eco$round.drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type} [read [open build/flow/reports/clock_eco$round.drc.rpt]]]
}
if {$violations > 0} { error "the clock ECO route leaves $violations violations" }
global_connect
check_supplies
write_stage clock_eco
extract_routed clock_eco
lappend lines "[llength $corrections] branches changed and rerouted: [lmap correction $corrections { lindex $correction 0 }]"
finish rerouted $lines
