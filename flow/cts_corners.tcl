# fast corner beside the slow one that flow/setup.tcl reads; each mode's scenes are timed together
set slow_libs {}
set fast_libs {}
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2\[12\]*]
        lappend fast_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_2\[12\]*]
    }
}
# the macros have one typical view, which serves both corners
set macro_libs [list $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeram_256x128.lib]
foreach lib $fast_libs { read_liberty $lib }

proc define_corners_of {mode corners} {
    set_mode $mode
    foreach corner $corners {
        define_scene $corner -mode $mode -liberty [concat [set ::${corner}_libs] $::macro_libs]
    }
}
