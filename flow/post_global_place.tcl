# Pass-through fence and checks after global placement

source $::env(PROJECT_ROOT)/flow/fence.tcl

# Connect the supplies of the port and repair buffers
global_connect

source $::env(PROJECT_ROOT)/flow/flow_checks.tcl
check_macros
check_supplies floorplan
check_endpoints
