source flow/setup.tcl
read_stage tapcell

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0

# bump straps
# M8 and M9 straps repeat every 10 um per rail, with VSS 5 um from VDD. The die's VDD bumps
# stand at 25 + 50i um and its VSS bumps at 50 + 50i um in x, so every bump lands on an
# M9 strap of its own rail (VDD straps at 5 mod 10 um, VSS straps at 0 mod 10 um).
set strap_width 1.6
set strap_pitch 10.0
set m9_offset [expr {fmod(5.0 - $core_x0 - $strap_width / 2 + 10 * $strap_pitch, $strap_pitch)}]
set m8_offset [expr {fmod(5.0 - $core_y0 - $strap_width / 2 + 10 * $strap_pitch, $strap_pitch)}]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array breaks the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# pdngen's default V8 array breaks the GDS via rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# The macros' supply pins are M4 rails across their width, reached by M5 straps over them.
define_pdn_grid -macro -name macros -cells {fakeregfile_64x64 fakeram_256x128} \
    -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_supplies
write_stage pdn
