set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc bits {name first last} {
    set names {}
    for {set i $first} {$i <= $last} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

# west: inputs, one slice of 128 in_data bits beside each deskew row
set slice [expr {$die_height / 4}]
for {set row 0} {$row < 4} {incr row} {
    set y1 [expr {$die_height - $row * $slice}]
    set y0 [expr {$y1 - $slice}]
    set_io_pin_constraint -pin_names [bits in_data [expr {128 * $row}] [expr {128 * $row + 127}]] \
        -region left:$y0-$y1
}
set_io_pin_constraint -pin_names {in_barrier xclk xrst_n} -region left:*

# east: outputs, one slice of 128 out_data bits beside each egress switch
for {set switch 0} {$switch < 4} {incr switch} {
    set y1 [expr {$die_height - $switch * $slice}]
    set y0 [expr {$y1 - $slice}]
    set_io_pin_constraint -pin_names [bits out_data [expr {128 * $switch}] [expr {128 * $switch + 127}]] \
        -region right:$y0-$y1
}

# pass-through band
# pt_in and pt_out spread over 45 um of the east band, so that 320 pins find two M5 tracks each.
set band_x1 [expr {$die_width - 5.0}]
set band_x0 [expr {$band_x1 - 45.0}]
set_io_pin_constraint -pin_names [concat [bits pt_in 0 319] pt_clk] -region top:$band_x0-$band_x1
set_io_pin_constraint -pin_names [bits pt_out 0 319] -region bottom:$band_x0-$band_x1

# north: AXI4-Lite and the divider phase, west of the pass-through band
set axi {}
foreach port [$block getBTerms] {
    if {[string match axi_* [$port getName]]} { lappend axi [$port getName] }
}
set_io_pin_constraint -pin_names [concat $axi cfg_clk_phase] -region top:0-$band_x0

# south: scan, west of the pass-through band
set_io_pin_constraint -pin_names [concat scan_en test_mode [bits scan_in 0 15] [bits scan_out 0 15]] \
    -region bottom:0-$band_x0

