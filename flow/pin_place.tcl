source flow/setup.tcl
read_stage macro_place

source flow/pin_constraints.tcl
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
write_stage pin_place
