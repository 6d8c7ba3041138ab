# Slew and capacitance misses of a placed ECO database on placement estimates, or on
# global-route estimates with ELECTRICAL_PARASITICS=global_routing, at SS, with the limits
# lowered to 220 ps and 30 fF for the estimate's error: ELECTRICAL_DB names the database,
# ELECTRICAL_OUT the file that gets one pin a line.
source eco/setup.tcl
read_db $::env(ELECTRICAL_DB)
define_corners_of func {slow}
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform/setRC.tcl
set_clock_wire_rc
set_propagated_clock [all_clocks]
set parasitics placement
if {[info exists ::env(ELECTRICAL_PARASITICS)]} { set parasitics $::env(ELECTRICAL_PARASITICS) }
estimate_parasitics -$parasitics
set_max_transition 220 [current_design]
set_max_capacitance 30 [current_design]

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set stream [open $::env(ELECTRICAL_OUT) w]
set count 0
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    puts $stream $pin
    incr count
}
close $stream
puts "electrical: $count pins over 220 ps of slew or 30 fF on $parasitics estimates"
