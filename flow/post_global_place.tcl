# Scan chains, pass-through fence and checks after global placement

source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/fence.tcl

# Move the pass-through flops into the fence now, so that repair buffers their wires from where they stay
detailed_placement

# Connect the supplies of the port and repair buffers
global_connect

source $::env(PROJECT_ROOT)/flow/flow_checks.tcl
check_macros
check_supplies floorplan
check_endpoints
