source flow/setup.tcl
read_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# a coordinate on the row or site grid of the core, rounded down
proc snap {value origin pitch} { format %.3f [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}] }

# input bit that feeds an instance pin, through at most a few cells
proc source_port {iterm pattern} {
    set frontier [list $iterm]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach term $frontier {
            set net [$term getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[string match $pattern [$bterm getName]]} { return [$bterm getName] }
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal]} { lappend next $input }
                }
            }
        }
        set frontier $next
    }
    return ""
}

set deskew {}
set context {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 { lappend deskew $inst }
        fakeram_256x128 { lappend context $inst }
    }
}
if {[llength $deskew] != 8 || [llength $context] != 4} {
    error "expected 8 deskew and 4 context macros, found [llength $deskew] and [llength $context]"
}

# deskew macros
# Each macro's group follows from the in_data bits that reach its write data, and row i of
# two macros serves ingress switch i (groups 2i and 2i+1), row 0 at the north edge.
set macro_width 8.36
set macro_height 28.0
set channel 8.1
set row_pitch [expr {$core_height / 4}]
foreach inst $deskew {
    set port [source_port [$inst findITerm {wdata_in[0]}] {in_data*}]
    if {![regexp {in_data\[(\d+)\]} $port -> bit]} {
        error "[$inst getName]: no in_data bit reaches wdata_in\[0\]"
    }
    set group [expr {$bit / 64}]
    set row [expr {$group / 2}]
    set column [expr {$group % 2}]
    set x [expr {$core_x0 + $column * ($macro_width + $channel)}]
    set y [snap [expr {$core_y1 - ($row + 0.5) * $row_pitch - $macro_height / 2}] $core_y0 $row_height]
    puts "deskew group $group: [$inst getName] at row $row column $column"
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
}

# context macros
# Context memory w holds words 4w to 4w+3, ordered west to east like the switches that they
# serve. Each pair faces its own channel: the west macro is mirrored so that both pin edges
# look into it.
set macro_width 16.72
set macro_height 84.0
set pair_channel 10.0
set pair_width [expr {2 * $macro_width + $pair_channel}]
set band_x0 [expr {$core_x0 + 0.29 * $core_width}]
set band_x1 [expr {$core_x0 + 0.73 * $core_width}]
set pair_x [list [snap $band_x0 $core_x0 $site_width] [snap [expr {$band_x1 - $pair_width}] $core_x0 $site_width]]
set y [snap [expr {$core_y1 - $macro_height}] $core_y0 $row_height]
set ordered [lsort -dictionary [lmap inst $context { $inst getName }]]
foreach name $ordered {
    set index [lsearch -exact $ordered $name]
    set pair [expr {$index / 2}]
    if {$index % 2 == 0} {
        set x [lindex $pair_x $pair]
        set orientation MY
    } else {
        set x [format %.3f [expr {[lindex $pair_x $pair] + $macro_width + $pair_channel}]]
        set orientation R0
    }
    puts "context memory $index: $name at $x $y $orientation"
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# channels of the context pairs
# A soft blockage keeps ordinary logic out of each pair's channel, which is left to the
# macro pin drivers and hold buffers.
foreach x $pair_x {
    set channel_x0 [expr {round(($x + $macro_width) * $dbu)}]
    set channel_x1 [expr {round(($x + $macro_width + $pair_channel) * $dbu)}]
    set blockage [odb::dbBlockage_create $block $channel_x0 [expr {round($y * $dbu)}] $channel_x1 [$core yMax]]
    $blockage setSoft
}

foreach inst [concat $deskew $context] { $inst setPlacementStatus FIRM }
write_stage macro_place
