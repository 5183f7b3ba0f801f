# Checks and reports after global routing

# Connect the supplies of the repair buffers
global_connect
source $::env(PROJECT_ROOT)/flow/flow_checks.tcl
check_supplies

# Report the slack at each corner with global-route parasitics
estimate_parasitics -global_routing
foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    set tns [sta::total_negative_slack -corner $corner -max]
    utl::info FLW 980 [format "Routed globally at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps." $corner $setup $tns $hold]
}
report_design_area
