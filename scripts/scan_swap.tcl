# Replace every DFFHQNx1 with the scan flop SDFHx1 of the same threshold voltage, in place.
# OpenROAD's scan_replace fails on ASAP7, and swapMaster refuses a master with more pins, so
# each flop is rebuilt under its own name. SE takes scan_en, which case analysis holds low in
# functional mode, and SI takes the flop's own QN until the chains are stitched, so the
# function is unchanged and no tie cell is needed.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap: no net scan_en" }

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(L|R|SL)$} $name -> vt]} continue
    set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    if {$master eq "NULL"} { error "scan_swap: no SDFHx1_ASAP7_75t_$vt" }

    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    lassign [$inst getLocation] x y
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} {
        [$scan findITerm SI] connect [dict get $nets QN]
    } else {
        [$scan findITerm SI] connect $scan_enable
    }
    $scan setOrient $orientation
    $scan setLocation $x $y
    $scan setPlacementStatus $status
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name] && ![string match DFFASRHQN* $name]} { incr left }
}
if {$left} { error "scan_swap: $left plain flops have no scan twin" }
puts "scan_swap: $swapped flops replaced by SDFHx1"
