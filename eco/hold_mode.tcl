# Hold at the fast corner alone in one mode, as sign-off times it: HOLD_STAGE names the ECO
# database and parasitics, HOLD_MODE the mode, HOLD_OUT the file that gets one line
# "endpoint slack_ps" for each hold endpoint under HOLD_LIMIT ps.
source eco/setup.tcl
set stage $::env(HOLD_STAGE)
set mode $::env(HOLD_MODE)
read_db $eco/$stage.odb
define_corners_of $mode {fast}
set corners {fast}
read_spef -corner fast $eco/$stage.spef
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
source $platform/setRC.tcl
set_clock_wire_rc
set_power_layer_rc
set_propagated_clock [all_clocks]

set stream [open $::env(HOLD_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max $::env(HOLD_LIMIT)] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    puts $stream [format "%s %.2f" [get_full_name $pin] [get_property $path slack]]
    incr count
}
close $stream
puts "hold_mode: $count endpoints under $::env(HOLD_LIMIT) ps in mode $mode at the fast corner alone"
