# Slew misses of a placed and globally routed ECO database on global-route estimates, at SS:
# ESTIMATE_DB names the database, ESTIMATE_OUT the file that gets one pin a line for each
# limit (ESTIMATE_OUT.320 and ESTIMATE_OUT.220).
source eco/setup.tcl
read_db $::env(ESTIMATE_DB)
define_corners_of func {slow}
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform/setRC.tcl
set_clock_wire_rc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

foreach limit {320 220} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set stream [open $::env(ESTIMATE_OUT).$limit w]
    set count 0
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
        puts $stream $pin
        incr count
    }
    close $stream
    puts "slew_estimate: $count pins over $limit ps on global-route estimates"
}
