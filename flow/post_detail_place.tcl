# Checks and reports after detailed placement

# Every cell now sits on a row, so each one's supply pins must reach the grid
global_connect
source $::env(PROJECT_ROOT)/flow/flow_checks.tcl
check_supplies

# Report the slack at each corner
foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    set tns [sta::total_negative_slack -corner $corner -max]
    utl::info FLW 971 [format "Placed at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps." $corner $setup $tns $hold]
}
report_design_area
