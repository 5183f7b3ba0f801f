# Slow-corner SDF of a routed database

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach library [glob $nldm/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
        read_liberty $library
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
    read_liberty $nldm/$macro.lib
}

read_db $::env(SIM_DB)
read_sdc $::env(SIM_SDC)
set_propagated_clock [all_clocks]

# Find whether the database is routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Read the flow's parasitics, or extract them from the routing when it wrote none.
# An unrouted database gets the placement estimate, which is only good for trying the bench.
if {[info exists ::env(SIM_SPEF)] && [file exists $::env(SIM_SPEF)]} {
    read_spef $::env(SIM_SPEF)
    utl::info FLW 982 "Parasitics from $::env(SIM_SPEF)."
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    utl::info FLW 982 "Parasitics extracted from the routing."
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    utl::warn FLW 983 "The database is not routed, so the parasitics are a placement estimate."
}

write_sdf -no_timestamp -digits 4 $::env(SIM_SDF)
utl::info FLW 981 "Wrote $::env(SIM_SDF)."
