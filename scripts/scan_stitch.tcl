# Stitches the scan flops into the chains of the plan by location, moves each chain's scan
# ports beside its ends, and writes the chain file that scripts/scan_shift_sim.py reads.
# Needs: the placed block, the variables chain_file and report_file.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# chains of each clock tree, by port index
set tree_chains {
    xclk    {0 1 2 3 4 5 6 7 8 9 10 11 12}
    cfg_clk {13}
    pt_clk  {14 15}
}
set divider_gate u_clock_gen.u_divider_gate.u_cell
set port_buffer BUFx2_ASAP7_75t_L

# Schedule offsets of flop groups in ps, latest first within a chain; a flop outside them is at 0.
# Only the macros are scheduled so far, and they hold no scan flop.
set group_offsets {
    {^g_ingress\[\d+\]\.u_switch\.(ing_q|middle_words)\[} 0
    {^g_egress\[\d+\]\.u_switch\.(egr_q|port_words)\[} 0
}

# the clock tree that reaches a clock pin, through clock gates and buffers
proc clock_tree {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[$inst getName] eq $::divider_gate} { return cfg_clk }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc offset_of {name} {
    foreach {pattern offset} $::group_offsets {
        if {[regexp $pattern $name]} { return $offset }
    }
    return 0
}

# flops by clock tree; the synchronizers' first stages have no scan twin and stay out
set flops [dict create xclk {} cfg_clk {} pt_clk {}]
set excluded {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master]} {
        lappend excluded [$inst getName]
        continue
    }
    if {![string match SDFH* $master]} continue
    set tree [clock_tree [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $tree]} { error "scan_stitch: [$inst getName] is clocked by '$tree', not by a tree with chains" }
    dict lappend flops $tree [list $inst {*}[centre $inst]]
}

# Each chain takes a strip of equal flop count, west to east, and runs north through the
# west half of its strip and back south through the east half, so that both ends lie at the
# south edge beside the scan ports.
# The band height sqrt(3 w h / n) keeps the sweep short for n flops spread over w by h.
proc sweep {members north} {
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set band [expr {max(round($::row_height * $::dbu), round(sqrt(3.0 * $width * $height / [llength $members])))}]
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$north ? $row : -$row}] $along $member]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc order_chain {members} {
    set groups {}
    foreach member $members {
        dict lappend groups [offset_of [[lindex $member 0] getName]] $member
    }
    set ordered {}
    foreach offset [lsort -integer -decreasing [dict keys $groups]] {
        set group [lsort -integer -index 1 [dict get $groups $offset]]
        set half [expr {[llength $group] / 2}]
        lappend ordered {*}[sweep [lrange $group 0 [expr {$half - 1}]] 1]
        lappend ordered {*}[sweep [lrange $group $half end] 0]
    }
    return $ordered
}

set chains {}
dict for {tree ports} $tree_chains {
    set members [lsort -integer -index 1 [dict get $flops $tree]]
    set count [llength $ports]
    set total [llength $members]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        dict set chains [lindex $ports $index] [order_chain [lrange $members $first $last]]
    }
}

# scan ports on the south edge beside the chain ends, west of the pass-through pins
set layer [[ord::get_db_tech] findLayer M5]
set grid [$block findTrackGrid $layer]
set track_origin [lindex [$grid getGridX] 0]
set track_pitch [expr {[lindex [$grid getGridX] 1] - $track_origin}]
set pin_width [$layer getWidth]
set pin_depth [expr {round(0.084 * $dbu)}]

set taken {}
set west_limit 0
set east_limit [[$block getDieArea] xMax]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^scan_(in|out)\[} $name]} continue
    set box [$bterm getBBox]
    if {[$box yMin] > 0} continue
    if {[string match pt_out* $name]} {
        set east_limit [expr {min($east_limit, [$box xMin])}]
    } else {
        lappend taken [$box xMin]
    }
}
# spacing between a scan pin and its neighbours, in tracks
set pin_spacing 10
set east_limit [expr {$east_limit - $pin_spacing * $track_pitch}]

proc free_track {x} {
    set track [expr {max(1, round(double($x - $::track_origin) / $::track_pitch))}]
    set limit [expr {($::east_limit - $::track_origin) / $::track_pitch}]
    for {set step 0} {$step < $limit} {incr step} {
        foreach candidate [list [expr {$track - $step}] [expr {$track + $step}]] {
            if {$candidate < 1 || $candidate > $limit} continue
            set position [expr {$::track_origin + $candidate * $::track_pitch}]
            set clear 1
            foreach other $::taken {
                if {abs($other - $position) < $::pin_spacing * $::track_pitch} { set clear 0; break }
            }
            if {$clear} {
                lappend ::taken $position
                return $position
            }
        }
    }
    error "scan_stitch: no free track for a scan pin near x $x"
}

proc move_port {name x} {
    set bterm [$::block findBTerm $name]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    set half [expr {$::pin_width / 2}]
    odb::dbBox_create $bpin $::layer [expr {$x - $half}] 0 [expr {$x + $half}] $::pin_depth
    $bpin setPlacementStatus PLACED
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "scan_stitch: port $name has no net" }
    return $net
}

proc flop_output {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc place_buffer {name x} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $::port_buffer] $name]
    set row_y [[$::block getCoreArea] yMin]
    $buffer setLocation [expr {max([[$::block getCoreArea] xMin], $x - [[$buffer getMaster] getWidth] / 2)}] $row_y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# stitch
set chain_json {}
set report {}
foreach index [lsort -integer [dict keys $chains]] {
    set members [dict get $chains $index]
    set scan_in "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"
    set first [lindex $members 0 0]
    set last [lindex $members end 0]

    # input port, its buffer and the first flop
    set x [free_track [lindex [centre $first] 0]]
    move_port $scan_in $x
    set buffer [place_buffer scan_in_${index}_buffer $x]
    [$buffer findITerm A] connect [port_net $scan_in]
    set previous [odb::dbNet_create $block scan_in_${index}_buffered]
    [$buffer findITerm Y] connect $previous

    set names {}
    set length 0.0
    set position [list $x 0]
    foreach member $members {
        lassign $member inst fx fy
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $previous
        set previous [flop_output $inst]
        set length [expr {$length + abs($fx - [lindex $position 0]) + abs($fy - [lindex $position 1])}]
        set position [list $fx $fy]
        lappend names [string map {\\ ""} [$inst getName]]
    }

    # the output port loses its tie cell and takes the last flop through a buffer
    set x [free_track [lindex [centre $last] 0]]
    move_port $scan_out $x
    set out_net [port_net $scan_out]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} { error "scan_stitch: $scan_out is driven by [$tie getName], not a tie cell" }
        odb::dbInst_destroy $tie
    }
    set buffer [place_buffer scan_out_${index}_buffer $x]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set length [expr {$length + abs($x - [lindex $position 0]) + [lindex $position 1]}]

    lappend chain_json [format {[%d, "%s", "%s", [%s]]} $index $scan_in $scan_out \
        [join [lmap name $names { format {"%s"} $name }] ", "]]
    lappend report [format "chain %2d  %-12s %-13s %4d flops  %7.1f um from pin to pin  first %s  last %s" \
        $index $scan_in $scan_out [llength $names] [expr {$length / $dbu}] [lindex $names 0] [lindex $names end]]
}

set stream [open $chain_file w]
puts $stream "\[\n  [join $chain_json ",\n  "]\n\]"
close $stream

set chained [tcl::mathop::+ {*}[lmap {index members} $chains { llength $members }]]
set stream [open $report_file w]
puts $stream [join $report "\n"]
puts $stream "$chained scan flops in [dict size $chains] chains"
puts $stream "left out: [llength $excluded] reset synchronizer flops without a scan twin"
foreach name [lsort $excluded] { puts $stream "  [string map {\\ ""} $name]" }
close $stream
puts [join $report "\n"]
puts "scan_stitch: $chained flops in [dict size $chains] chains, [llength $excluded] synchronizer flops left out"
