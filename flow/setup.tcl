# Libraries, corners and parasitics shared by every stage

set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS_DIR)
set_thread_count $::env(FLOW_THREADS)

# Slow corner for setup, fast for hold. The SRAMs have one typical view, which serves both.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

proc read_design {database} {
    read_db $database
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

# Cells that pin access or scan rule out
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* ICG*}

# Options and checks that only the chosen place-and-route tool has
set cts_options {}
proc route_checks {} {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
