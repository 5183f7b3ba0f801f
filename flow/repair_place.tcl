# Timing repair after global placement, at both corners

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0

foreach corner {slow fast} {
    report_worst_slack -max -corner $corner
    report_tns -max -corner $corner
}
