# one corner a session: with several loaded, the fast view takes the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
source flow/route_setup.tcl
set views build/flow/views
file mkdir $views

# The timing model is written from a copy of the functional constraints without the ports'
# driving cells, because write_timing_model counts the clock port's driver into every arc and
# so hides hold at the top.
set stream [open $func_sdc]
set text [read $stream]
close $stream
set model_sdc $views/xbar_model.sdc
set stream [open $model_sdc w]
puts -nonewline $stream [regsub -all -line {^set_driving_cell .*$} $text "# no driving cell in the timing model"]
close $stream

read_routed_stage final [dict get {SS slow TT typical FF fast} $corner] $model_sdc
read_routed_parasitics final

# timing model
# The model counts from the clock ports, so the clocks' source latency stays outside it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xbar_$corner -cell_name xbar $views/xbar_$corner.lib
file copy -force build/flow/final.spef $views/xbar_$corner.spef

# abstract, netlist and constraints, the same at every corner
write_abstract_lef -bloat_occupied_layers $views/xbar.lef
file copy -force build/flow/final.v $views/xbar.v
file copy -force constraints/func.sdc $views/xbar_func.sdc
file copy -force constraints/shift.sdc $views/xbar_shift.sdc
