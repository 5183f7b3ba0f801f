# Port budgets

source /opt/signoff/sdc.tcl

# PHY, DFI, on the mode's core_clock and dfi_budget
set phy [at_mean_arrival $core_clock]
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$phy -max $dfi_budget $dfi_inputs
set_input_delay {*}$phy -min 0 $dfi_inputs
set_output_delay {*}$phy -max $dfi_budget $dfi_outputs
set_output_delay {*}$phy -min 0 $dfi_outputs

# Request and response links, on the mode's fabric_clock
set fabric [at_mean_arrival $fabric_clock]
set link_inputs [get_ports -filter "direction == input" {req_* rsp_*}]
set link_outputs [get_ports -filter "direction == output" {req_* rsp_*}]
set_input_delay {*}$fabric -max 500 $link_inputs
set_input_delay {*}$fabric -min 0 $link_inputs
set_output_delay {*}$fabric -max 500 $link_outputs
set_output_delay {*}$fabric -min 0 $link_outputs

# AHB-Lite configuration port
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 550 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 550 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Pass-through
set_input_delay {*}$fabric -max 550 [get_ports pass_in*]
set_input_delay {*}$fabric -min 0 [get_ports pass_in*]
set_output_delay {*}$fabric -max 500 [get_ports pass_out*]
set_output_delay {*}$fabric -min 0 [get_ports pass_out*]

# Scan chain ends, with the mode's scan_budget
set_input_delay {*}$phy -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$phy -min 0 [get_ports scan_in*]
set_output_delay {*}$phy -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$phy -min 0 [get_ports scan_out*]

# Resets assert asynchronously and release through a reset synchronizer in each domain
set_input_delay {*}$phy 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fabric_rst_n]
# Bound each reset pin by the mode's reset_bound, as an asynchronous input
set_max_delay $reset_bound -from [get_ports {core_rst_n fabric_rst_n}]
# Drop the hold check of the reset pins, whose release is timed only after their synchronizers
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
