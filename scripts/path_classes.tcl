# Worst setup or hold slack of each path class on a database, one mode and corner a session
# (a report, not a check). Run from the project's root or a grade's work area:
#   CLASS_DB=X.odb CLASS_SDC=constraints/func.sdc CLASS_MODE=func CLASS_CORNER=slow CLASS_OUT=FILE \
#       openroad -no_init -exit scripts/path_classes.tcl
# CLASS_SPEF=X.spef reads routed parasitics and propagates the clocks. Without it, a database with
# a global route gets its wires from that route and propagated clocks, and a placed one wires
# estimated from placement and ideal clocks.
source flow/route_setup.tcl
set_thread_count 4

foreach name {CLASS_DB CLASS_SDC CLASS_MODE CLASS_CORNER CLASS_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set corner $::env(CLASS_CORNER)
# setup at the slow corner and hold at the fast one, unless CLASS_CHECK names the check
set check [expr {$corner eq "fast" ? "hold" : "setup"}]
if {[info exists ::env(CLASS_CHECK)]} { set check $::env(CLASS_CHECK) }
set side [expr {$check eq "hold" ? "min" : "max"}]

read_db $::env(CLASS_DB)
define_corners_of $::env(CLASS_MODE) [list $corner]
set ::corners [list $corner]
set global_route [grt::have_routes]
if {[info exists ::env(CLASS_SPEF)]} {
    read_spef -corner $corner $::env(CLASS_SPEF)
    set ::clock_tree_built 1
    set parasitics $::env(CLASS_SPEF)
} elseif {$global_route} {
    set ::clock_tree_built 1
    set parasitics "estimated from the global route"
}
read_constraints $::env(CLASS_SDC)
source $::platform/setRC.tcl
set_power_layer_rc
if {[info exists ::env(CLASS_SPEF)]} {
    set_clock_wire_rc
    set_propagated_clock [all_clocks]
} elseif {$global_route} {
    set_clock_wire_rc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, ideal clocks"
}

# classes in order of precedence: the first whose start and end patterns both match takes the path
set classes {
    {input ports}               {^(in_data|in_barrier|scan_in)}      {}
    {output ports}              {}                                   {^(out_data|cfg_clk_phase|scan_out)}
    {resets}                    {^(xrst_n|axi_aresetn)$}             {}
    {AXI4-Lite ports}           {^axi_}                              {}
    {AXI4-Lite ports}           {}                                   {^axi_}
    {pass-through}              {^pt_in|u_passthrough}               {}
    {reset release}             {^u_(x|divider|cfg_core|cfg_axi)_reset\.} {}
    {AXI4-Lite read path}       {}                                   {u_axi_slave\.axi_rdata}
    {swap enable}               {}                                   {u_active_gate.*/(ENA|SE)$}
    {successor fetch}           {}                                   {u_context_store\.g_memory\[\d+\]\.u_memory\.u_macro/}
    {context memory reads into the context buffer} {u_context_store\.g_memory\[\d+\]\.u_memory\.u_macro} {u_context_buffer\.}
    {context memory reads}      {u_context_store\.g_memory\[\d+\]\.u_memory\.u_macro} {}
    {deskew memory writes}      {}                                   {u_buffer\.u_macro/}
    {deskew memory reads}       {u_buffer\.u_macro}                  {}
    {middle stage}              {}                                   {g_middle\[\d+\]\.u_switch\.(mid_q|egress_words)}
    {egress stage}              {}                                   {g_egress\[\d+\]\.u_switch\.(egr_q|port_words)}
    {ingress stage}             {}                                   {g_ingress\[\d+\]\.u_switch\.(ing_q|middle_words)}
    {output stage}              {}                                   {out_q}
    {clock gates}               {}                                   {/(ENA|SE)$}
    {other}                     {}                                   {}
}

proc plain {name} { return [string map {\\ ""} $name] }

set worst {}
set count {}
set failing {}
set example {}
foreach path [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    set start [plain [get_full_name [get_property $path startpoint]]]
    set end [plain [get_full_name [get_property $path endpoint]]]
    set class ""
    foreach {name from to} $classes {
        if {($from eq "" || [regexp $from $start]) && ($to eq "" || [regexp $to $end])} {
            set class $name
            break
        }
    }
    dict incr count $class
    if {$slack < 0} { dict incr failing $class }
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
        dict set example $class "$start -> $end"
    }
}

set done {}
set stream [open $::env(CLASS_OUT) w]
puts $stream "# $::env(CLASS_DB), $::env(CLASS_SDC), mode $::env(CLASS_MODE), corner $corner, $check; parasitics $parasitics"
puts $stream [format "%-46s %10s %10s %9s  %s" class endpoints failing "worst ps" "worst path"]
foreach {name from to} $classes {
    if {![dict exists $worst $name] || [dict exists $done $name]} continue
    dict set done $name 1
    puts $stream [format "%-46s %10d %10d %9.1f  %s" $name [dict get $count $name] \
        [expr {[dict exists $failing $name] ? [dict get $failing $name] : 0}] [dict get $worst $name] [dict get $example $name]]
}
close $stream
puts [read [open $::env(CLASS_OUT)]]
