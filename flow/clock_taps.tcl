# The macros' clock pins and the divider gate join the xclk tree only after it is built. The
# tree builder would give the macros a tree of their own and balance the whole cfg_clk tree
# behind the gate against single flops, which put cfg_clk near 900 ps. Each macro gets a branch
# of two buffers, one beside the feeding tree net's driver, so that the tree takes a single
# input, and one at the macro.

set macro_clock_pins {wclk rclk clk}
# SLVT, so that the branches to the far deskew memories reach their offset
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set macro_feed_buffer BUFx16f_ASAP7_75t_SL
set divider_gate u_clock_gen.u_divider_gate.u_cell

# targets against the mean arrival of the unscheduled xclk flops, in ps
set macro_clock_offset -60
set cfg_clk_offset 0

proc detach_late_sinks {clock_net} {
    set block [ord::get_db_block]
    set detached {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach name $::macro_clock_pins {
                if {[$inst findITerm $name] ne "NULL"} { lappend detached [$inst findITerm $name] }
            }
        }
    }
    lappend detached [[$block findInst $::divider_gate] findITerm CLK]
    foreach iterm $detached {
        if {[[$iterm getNet] getName] ne $clock_net} {
            error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on [[$iterm getNet] getName], not on $clock_net"
        }
        $iterm disconnect
    }
}

proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "no timing pin $name" }
    return $pin
}

proc pin_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} { error "no clock arrival at [get_full_name $pin]" }
    return $value
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [pin_arrival $pin]}] }
    return [expr {$total / [llength $pins]}]
}

# clock pins of the flops of one clock; the xclk query leaves out those behind the divider gate
proc flop_clock_pins {clock} {
    set other {}
    if {$clock eq "xclk"} {
        foreach pin [all_registers -clock {cfg_clk pt_clk} -edge_triggered -clock_pins] { dict set other [get_full_name $pin] 1 }
    }
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[dict exists $other [get_full_name $pin]]} continue
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        lappend pins $pin
    }
    return $pins
}

# ungated nets of the tree: each with the arrival at its driver and the driver's place
proc tree_nets {root_net} {
    set root [[ord::get_db_block] findNet $root_net]
    set found {}
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend found [list $root [sta_pin $iterm] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            break
        }
    }
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "A" || ![string match BUF* [[$inst getMaster] getName]]} continue
            set next [[$inst findITerm Y] getNet]
            if {$next eq "NULL"} continue
            set box [$inst getBBox]
            lappend found [list $next [sta_pin [$inst findITerm Y]] \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend queue $next
        }
    }
    return $found
}

proc distance {x0 y0 x1 y1} {
    return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc move_tap {input candidate} {
    lassign $candidate net pin x y
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    set inst [$input getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { $inst setLocation $x $y }
}

# unbuffered feed wire on M5, in ps for a length in um
proc wire_delay {length} {
    return [expr {0.05 * $length + 0.0016 * $length * $length}]
}

# A first guess of the delay from the feeding net to the judged pins picks the net, and three
# more rounds correct the guess by the measured arrival. Each tap ends on the net that measured
# closest to its target.

proc attach_late_sinks {root_net} {
    set block [ord::get_db_block]
    set root [$block findNet $root_net]
    set candidates [tree_nets $root_net]
    set driver_arrival {}
    foreach candidate $candidates {
        dict set driver_arrival [[lindex $candidate 0] getName] [pin_arrival [lindex $candidate 1]]
    }

    # taps: input pin, judged pins, place, offset, first guess of the delay in ps
    set taps {}
    set master [[ord::get_db] findMaster $::macro_clock_buffer]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pins {}
        foreach name $::macro_clock_pins {
            if {[$inst findITerm $name] ne "NULL"} { lappend pins [$inst findITerm $name] }
        }
        set box [[lindex $pins 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set name "[string map {\\ "" . _ \[ _ \] _} [$inst getName]]_clock"
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach pin $pins { $pin connect $net }
        set feed_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_feed_buffer] ${name}_feed_buffer]
        $feed_buffer setLocation $x $y
        $feed_buffer setPlacementStatus PLACED
        set feed_net [odb::dbNet_create $block ${name}_feed]
        $feed_net setSigType CLOCK
        [$feed_buffer findITerm Y] connect $feed_net
        [$buffer findITerm A] connect $feed_net
        dict set taps [$inst getName] [list [$feed_buffer findITerm A] [lmap pin $pins { sta_pin $pin }] $x $y \
            $::macro_clock_offset 90.0 {}]
    }
    set gate [$block findInst $::divider_gate]
    set box [$gate getBBox]
    dict set taps $::divider_gate [list [$gate findITerm CLK] {} [$box xMin] [$box yMin] $::cfg_clk_offset 250.0 {}]

    for {set round 0} {$round < 4} {incr round} {
        set mean [mean_arrival [flop_clock_pins xclk]]
        dict for {name tap} $taps {
            lassign $tap input pins x y offset delay tried
            set best ""
            set best_error 1e9
            foreach candidate $candidates {
                lassign $candidate net pin cx cy
                if {$net eq $root && [[$input getInst] getName] ne $::divider_gate} continue
                set guess [expr {[dict get $driver_arrival [$net getName]] + $delay + [wire_delay [distance $x $y $cx $cy]]}]
                if {abs($guess - $mean - $offset) < $best_error} {
                    set best $candidate
                    set best_error [expr {abs($guess - $mean - $offset)}]
                }
            }
            move_tap $input $best
            dict set taps $name [list $input $pins $x $y $offset $delay $tried $best]
        }
        estimate_parasitics -placement
        dict for {name tap} $taps {
            lassign $tap input pins x y offset delay tried feed
            if {![llength $pins]} { set pins [flop_clock_pins cfg_clk] }
            lassign $feed net pin cx cy
            set arrival [mean_arrival $pins]
            set delay [expr {$arrival - [dict get $driver_arrival [$net getName]] - [wire_delay [distance $x $y $cx $cy]]}]
            lappend tried [list [expr {abs($arrival - $mean - $offset)}] $feed]
            dict set taps $name [list $input $pins $x $y $offset $delay $tried $feed]
        }
    }

    # the best net that was measured
    dict for {name tap} $taps {
        lassign $tap input pins x y offset delay tried feed
        set best [lindex [lsort -real -index 0 $tried] 0 1]
        if {$best ne $feed} { move_tap $input $best }
        dict set taps $name [list $input $pins $x $y $offset $delay $tried $best]
    }
    estimate_parasitics -placement

    set mean [mean_arrival [flop_clock_pins xclk]]
    set report [list [format "unscheduled xclk flops: mean arrival %.1f ps" $mean]]
    dict for {name tap} $taps {
        lassign $tap input pins x y offset delay tried feed
        set arrivals [lmap pin $pins { pin_arrival $pin }]
        lappend report [format "%-50s fed from %-30s %4d pins, offset %6.1f to %6.1f ps, planned %d" \
            [string map {\\ ""} $name] [[lindex $feed 0] getName] [llength $pins] \
            [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] $offset]
    }
    return $report
}
