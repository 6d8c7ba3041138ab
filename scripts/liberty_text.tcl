# groups NAME(...) { ... } directly inside text, as {argument body} pairs
proc groups {text name} {
    set found {}
    set start 0
    while {[regexp -indices -start $start "(?:^|\\W)$name\\s*\\((\[^)\]*)\\)\\s*\\\{" $text match argument]} {
        set depth 1
        set index [expr {[lindex $match 1] + 1}]
        while {$depth > 0} {
            set open [string first "\{" $text $index]
            set close [string first "\}" $text $index]
            if {$close < 0} { stop "unbalanced group $name" }
            if {$open >= 0 && $open < $close} {
                incr depth
                set index [expr {$open + 1}]
            } else {
                incr depth -1
                set index [expr {$close + 1}]
            }
        }
        lappend found [string trim [string range $text {*}$argument] \"] \
            [string range $text [expr {[lindex $match 1] + 1}] [expr {$index - 2}]]
        set start $index
    }
    return $found
}

proc attribute {text name} {
    if {![regexp "(?:^|\\W)$name\\s*:\\s*\"?(\[^\";\]+)\"?\\s*;" $text -> value]} { return "" }
    return [string trim $value]
}

proc numbers {text name} {
    if {![regexp "(?:^|\\W)$name\\(\"(\[^\"\]*)\"\\)" $text -> values]} { return {} }
    return [lmap value [split $values ,] { string trim $value }]
}

# model value at a load, by the table's linear interpolation
proc at_load {index values load} {
    if {[llength $index] == 0} { return [lindex $values 0] }
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# the model's arcs of one pin: {timing_type related_pin direction} -> value or {index values}
proc model_arcs {pins port} {
    set arcs [dict create]
    if {![dict exists $pins $port]} { return $arcs }
    set body [dict get $pins $port]
    foreach {unused timing} [groups $body timing] {
        set type [attribute $timing timing_type]
        set related [attribute $timing related_pin]
        foreach {group edge} {rise_constraint rise fall_constraint fall} {
            foreach {unused table} [groups $timing $group] {
                dict set arcs [list $type $related $edge] [lindex [numbers $table values] 0]
            }
        }
        foreach {group edge} {cell_rise rise cell_fall fall} {
            foreach {unused table} [groups $timing $group] {
                dict set arcs [list $type $related $edge] [list [numbers $table index_1] [numbers $table values]]
            }
        }
    }
    return $arcs
}
