# Timing repair after global placement, at both corners

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0

# Report the slack left at each corner
foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set tns [sta::total_negative_slack -corner $corner -max]
    utl::info FLW 970 [format "After repair at %s: setup WNS %.1f ps, TNS %.1f ps." $corner $setup $tns]
}
