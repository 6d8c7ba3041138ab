set session $::env(VIEW_SESSION)
set source_folder build/flow
if {[info exists ::env(VIEWS_SOURCE)]} { set source_folder $::env(VIEWS_SOURCE) }
set views $source_folder/views
if {[info exists ::env(VIEWS_DIR)]} { set views $::env(VIEWS_DIR) }
file mkdir $views

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# libraries of one corner
# The corner's own cells are read first, because the timing model takes its header (voltage,
# temperature, units) from the first library in the session.
proc read_corner_libraries {corner} {
    set libraries {}
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend libraries {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2\[12\]*]
        }
    }
    foreach library $libraries { read_liberty $library }
    return $libraries
}
# the macros have one typical view, which serves every corner
set macro_libraries [list $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeram_256x128.lib]

proc read_constraints {sdc} {
    sta::redirect_string_begin
    read_sdc $sdc
    set warnings [sta::redirect_string_end]
    puts -nonewline $warnings
    if {[regexp {WARNING|ERROR} $warnings]} { error "$sdc: constraints with warnings" }
}

proc read_lines {file} {
    set stream [open $file]
    set lines [split [read -nonewline $stream] \n]
    close $stream
    return $lines
}

proc write_lines {file lines} {
    set stream [open $file w]
    puts $stream [join $lines \n]
    close $stream
}

proc microns {dbu} {
    format %.3f [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc lef_rect {indent x0 y0 x1 y1} {
    set origin [[ord::get_db_block] getDieArea]
    set dx [$origin xMin]
    set dy [$origin yMin]
    return "[string repeat { } $indent]RECT [microns [expr {$x0 - $dx}]] [microns [expr {$y0 - $dy}]] [microns [expr {$x1 - $dx}]] [microns [expr {$y1 - $dy}]] ;"
}

# arrival at an output by its latest or earliest path, in ps from the clock pin's rising edge
proc port_arrival {port edge delay clock} {
    set paths [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay -group_path_count 1]
    if {[llength $paths] != 1} { error "$port $edge: no $delay path" }
    set path [lindex $paths 0]
    if {![regexp " $clock \\^ " [[$path path] tag]]} { error "$port $edge: not launched by a rising $clock edge" }
    return [expr {[$path data_arrival_time] * 1e12}]
}

switch $session {
    abstract {
        read_db $source_folder/final.odb
        set block [ord::get_db_block]
        set tech [ord::get_db_tech]
        set die [$block getDieArea]

        # abstract
        # Signal pins are the placed pins. The supply pins are the M8 and M9 straps, where the chip
        # grid connects. M1 to M7 are obstructed over the whole outline, as in the kit's macros,
        # and M8 and M9 between the straps, because the chip routes no signal over the block.
        set lef [list "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" \
            "UNITS" "    DATABASE MICRONS [$block getDbUnitsPerMicron] ;" "END UNITS" "" \
            "MACRO xbar" "    CLASS BLOCK ;" "    FOREIGN xbar 0 0 ;" "    ORIGIN 0 0 ;" \
            "    SIZE [microns [$die dx]] BY [microns [$die dy]] ;"]
        foreach bterm [$block getBTerms] {
            lappend lef "    PIN [$bterm getName]" "        DIRECTION [$bterm getIoType] ;" "        USE [$bterm getSigType] ;"
            foreach bpin [$bterm getBPins] {
                lappend lef "        PORT"
                foreach box [$bpin getBoxes] {
                    lappend lef "            LAYER [[$box getTechLayer] getName] ;" \
                        [lef_rect 16 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                lappend lef "        END"
            }
            lappend lef "    END [$bterm getName]"
        }

        set straps [dict create M8 {} M9 {}]
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} continue
            set ports {}
            foreach layer {M8 M9} {
                set rects {}
                foreach swire [$net getSWires] {
                    foreach box [$swire getWires] {
                        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                        lappend rects [lef_rect 16 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                if {[llength $rects]} { lappend ports "            LAYER $layer ;" {*}[lsort -unique $rects] }
            }
            if {![llength $ports]} { error "[$net getName] has no strap on M8 or M9" }
            lappend lef "    PIN [$net getName]" "        DIRECTION INOUT ;" "        USE [$net getSigType] ;" \
                "        PORT" {*}$ports "        END" "    END [$net getName]"
        }

        lappend lef "    OBS"
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            lappend lef "        LAYER $layer ;" [lef_rect 12 [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        }
        foreach layer {M8 M9} {
            set spacing [[$tech findLayer $layer] getSpacing]
            set free [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
            foreach strap [dict get $straps $layer] {
                lassign $strap x0 y0 x1 y1
                set free [odb::subtractSet $free [odb::newSetFromRect [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                    [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
            }
            lappend lef "        LAYER $layer ;"
            foreach rect [odb::getRectangles $free] {
                lappend lef [lef_rect 12 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        lappend lef "    END" "END xbar" "" "END LIBRARY"
        write_lines $views/xbar.lef $lef

        # netlist with the scan chains, as written at the last stage
        # A copy keeps its source's time to the second, which make reads as out of date.
        file copy -force $source_folder/final.v $views/xbar.v
        file mtime $views/xbar.v [clock seconds]

        # constraints of the timing model
        # write_timing_model counts a clock port's driving cell into every arc, so the driving cells
        # go. cfg_clk goes too, so that xclk reaches the cfg_clk registers through the divider's gate
        # and the AXI4-Lite arcs are written against the xclk pin, since a clock defined inside the
        # block gives no arcs. Port delays go with it, and the model sets them aside in any case.
        set dropped {^(set_driving_cell|set_input_delay|set_output_delay|source /opt/signoff/sdc\.tcl|set \w+_arrival |set \w+_(inputs|outputs) |set cfg_clk_pin |create_generated_clock -name cfg_clk )}
        set model [list "# derived by flow/views.tcl from constraints/func.sdc for write_timing_model"]
        set comments {}
        foreach line [read_lines constraints/func.sdc] {
            if {[string match "#*" $line]} {
                lappend comments $line
            } elseif {[regexp $dropped $line]} {
                set comments {}
            } elseif {$line ne "" || [lindex $model end] ne ""} {
                lappend model {*}$comments $line
                set comments {}
            }
        }
        write_lines $views/xbar_model.sdc $model
    }

    func -
    shift {
        # constraints for the chip top, one mode a session
        # Each port delay counts from the clock pin of the register nearest the mean arrival at
        # SS and FF alike, which only the routed block gives. The register is named in the
        # written file, so that it reads without the sign-off helper that chooses it.
        set libraries [dict create]
        foreach corner {SS FF} { dict set libraries $corner [read_corner_libraries $corner] }
        foreach library $macro_libraries { read_liberty $library }
        read_db $source_folder/final.odb

        # The parasitics are read ahead of the constraints, as sign-off reads them, so that the
        # reference registers are chosen on the extracted trees.
        set_mode $session
        foreach corner {SS FF} {
            define_scene $corner -mode $session -liberty [concat [dict get $libraries $corner] $macro_libraries]
            read_spef -corner $corner $source_folder/final.spef
        }
        set ::clock_tree_built 1
        read_constraints constraints/$session.sdc

        set sdc [list "# written by flow/views.tcl from constraints/$session.sdc, with the reference registers of the port delays named"]
        foreach line [read_lines constraints/$session.sdc] {
            if {$line eq "source /opt/signoff/sdc.tcl"} {
                lappend sdc "# port delays count from the register nearest the mean clock arrival at SS and FF"
            } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
                lassign [set ::$name] -> clock_name -> pin
                if {$clock_name ne $clock || $pin eq ""} { error "$name: no reference register for $clock" }
                lappend sdc "set $name \[list -clock $clock -reference_pin \[get_pins {[get_full_name $pin]}\]\]"
            } else {
                lappend sdc $line
            }
        }
        write_lines $views/xbar_$session.sdc $sdc
    }

    SS -
    TT -
    FF {
        # timing model and parasitics of one corner
        # One corner a session, so that the model's header and every arc come from that
        # corner's libraries alone.
        read_corner_libraries $session
        foreach library $macro_libraries { read_liberty $library }
        read_db $source_folder/final.odb
        set ::clock_tree_built 1
        read_constraints $views/xbar_model.sdc
        set_propagated_clock [all_clocks]
        read_spef $source_folder/final.spef

        # The model counts from the clock ports, so the clocks' source latency stays outside it.
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name xbar_$session -cell_name xbar $views/xbar_$session.lib

        # ASAP7 has one set of extraction rules, so the parasitics are the same at every corner
        file copy -force $source_folder/final.spef $views/xbar_$session.spef
        file mtime $views/xbar_$session.spef [clock seconds]
    }

    SS_early -
    TT_early -
    FF_early {
        # early timing model of one corner
        # write_timing_model gives each output its latest clock-to-output alone, and the chip
        # times hold with the earliest. The early model is the corner's model with each
        # clock-to-output table lowered by the gap between the latest and the earliest arrival at
        # the port, both timed as the model times them, without port loads or derates. Setup, hold
        # and clock tree arcs stay as written: the tool takes hold from the earliest paths already,
        # and a setup check reads the late model.
        set corner [lindex [split $session _] 0]
        read_corner_libraries $corner
        foreach library $macro_libraries { read_liberty $library }
        read_db $source_folder/final.odb
        set ::clock_tree_built 1
        read_constraints $views/xbar_model.sdc
        set_propagated_clock [all_clocks]
        unset_timing_derate
        set_load 0 [all_outputs]
        read_spef $source_folder/final.spef
        set_clock_latency -source 0 [all_clocks]

        # clock pin of each output's arcs
        set lines [read_lines $views/xbar_$corner.lib]
        set clock_pins [dict create]
        foreach line $lines {
            if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set clock "" }
            regexp {^\s*related_pin : "([^"]+)";} $line -> clock
            if {[regexp {^\s*timing_type : (\w+);} $line -> type] && $type in {rising_edge falling_edge}} {
                if {$type ne "rising_edge"} { error "$pin: $type arcs, which the early model does not handle" }
                dict set clock_pins $pin $clock
            }
        }
        if {![dict size $clock_pins]} { error "no clock-to-output arcs in xbar_$corner.lib" }

        # gap between the latest and the earliest arrival
        dict for {pin clock} $clock_pins { set_output_delay 0 -clock $clock [get_ports $pin] }
        set gaps [dict create]
        set largest {0 none}
        dict for {pin clock} $clock_pins {
            foreach edge {rise fall} {
                set gap [expr {[port_arrival $pin $edge max $clock] - [port_arrival $pin $edge min $clock]}]
                dict set gaps $pin $edge $gap
                if {$gap > [lindex $largest 0]} { set largest [list $gap "$pin $edge"] }
            }
        }

        # the model with lowered clock-to-output tables
        set early {}
        set lowered 0
        foreach line $lines {
            regexp {^\s*pin\("([^"]+)"\)} $line -> pin
            regexp {^\s*timing_type : (\w+);} $line -> type
            if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
                set edge [dict get {cell_rise rise cell_fall fall rise_transition {} fall_transition {}} $table]
            }
            if {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail] && $type eq "rising_edge" && $edge ne ""} {
                set gap [dict get $gaps $pin $edge]
                set line $head[join [lmap value [split $values ,] { format %.5f [expr {$value - $gap}] }] ,]$tail
                incr lowered
            }
            if {[regexp {^library \(xbar_\w+\) \{$} $line]} { set line "library (xbar_${corner}_early) \{" }
            lappend early $line
        }
        if {$lowered != 2 * [dict size $clock_pins]} { error "$lowered tables lowered for [dict size $clock_pins] outputs" }
        write_lines $views/xbar_${corner}_early.lib $early
        puts [format "early model: %d outputs, clock-to-output lowered by up to %.3f ps (%s)" \
            [dict size $clock_pins] {*}$largest]
    }

    default { error "unknown view session $session" }
}
