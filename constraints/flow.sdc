# Implementation constraints

source constraints/high_rate.sdc

# Free the scan enable for the flow, so that repair buffers its net and fixes hold on the shift paths.
# The mode constraints hold it at 0 in the functional modes and at 1 in scan shift.
unset_case_analysis [get_ports scan_enable]
set_input_delay {*}[at_mean_arrival clk_core] -max $scan_budget [get_ports scan_enable]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_enable]
