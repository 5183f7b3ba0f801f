# Slack of one mode at both corners, on a placed database

set sdc $::env(TIMING_SDC)
set mode [file rootname [file tail $sdc]]
puts "report_timing: $mode on $::env(TIMING_DB)"

# Read both corners, each with the macros' typical views
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach flavor {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $libraries/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*.lib*]] 0]
        }
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
        read_liberty -corner $corner $libraries/$macro.lib
    }
}
read_db $::env(TIMING_DB)
read_sdc $sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Summary lines, one per corner
foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    set tns [sta::total_negative_slack -corner $corner -max]
    puts [format "report_timing: %-10s %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
        $mode $corner $setup $tns $hold]
}

# Worst setup paths at the slow corner, one per endpoint group
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
