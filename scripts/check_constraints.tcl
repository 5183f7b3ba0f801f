# Constraint check for one mode

set sdc $::env(CHECK_SDC)
puts "check_constraints: $sdc on $::env(CHECK_DB)"

# Read the slow corner of every Vt and the macros
suppress_message STA 1212
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $libraries/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
    read_liberty $libraries/$macro.lib
}
read_db $::env(CHECK_DB)

# Turn a query that matches nothing into an error
rename sta::sta_warn sta::sta_warn_plain
proc sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        error "$::sdc: $message"
    }
    sta::sta_warn_plain $id $message
}
read_sdc $sdc

# Stop on unconstrained endpoints, missing port delays and unclocked registers.
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in scan shift the registers behind
# clock gates look unclocked here. Signoff times them, and this check leaves them out in that mode.
set checks {-no_input_delay -multiple_clock -loops -generated_clocks}
if {![string match *scan_shift* $sdc]} {
    lappend checks -unconstrained_endpoints -no_clock
}
if {![check_setup -verbose {*}$checks]} {
    error "$sdc: check_setup found unconstrained logic"
}
puts "check_constraints: $sdc clean"
