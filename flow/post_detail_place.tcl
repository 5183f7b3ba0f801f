# Checks and reports after detailed placement

# Every cell now sits on a row, so each one's supply pins must reach the grid
global_connect
source $::env(PROJECT_ROOT)/flow/flow_checks.tcl
check_supplies

foreach corner {slow fast} {
    puts "Corner $corner"
    report_worst_slack -max -corner $corner
    report_worst_slack -min -corner $corner
    report_tns -max -corner $corner
}
report_design_area
