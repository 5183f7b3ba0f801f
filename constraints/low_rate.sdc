# Low-rate mode, 4.8 Gb/s

source constraints/clocks.sdc

# Core clock from the low-rate PLL
set mux_gate [get_cells -filter "ref_name =~ AO222x2*" clock_mux*]
set mux_output [get_pins -of_objects $mux_gate -filter "direction == output"]
create_generated_clock -name clk_core -source [get_ports phy_clk_low] -master_clock clk_low -divide_by 1 -combinational $mux_output
set_clock_uncertainty -setup 50 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test pins are inactive in functional modes.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
# The scan clock reaches no register while test_mode is low, and is marked idle for the timer.
set_case_analysis 0 [get_ports scan_clk]

# Bound the crossings between the core and the fabric clock to one fabric period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Paths between the two clocks end only at two-flop synchronizers, at FIFO words, the batch table's comparisons
# with the next request word and bridge registers that a synchronized level enables, and at req_ready and
# rsp_valid, which the core's reset level closes at once. None of them has a hold relation, so the hold check is
# dropped with the bound above kept.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Bound the idle PLL side of the clock mux to one high-rate period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {clk_core clk_low}] -to [get_clocks clk_high]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_high] -to [get_clocks {clk_core clk_low}]
# The mux select and enables reach the other side only through its synchronizers.
set_false_path -hold -from [get_clocks {clk_core clk_low}] -to [get_clocks clk_high]
set_false_path -hold -from [get_clocks clk_high] -to [get_clocks {clk_core clk_low}]

# Ports on the core clock; scan ends are idle in functional modes and get half a period.
# Resets reach only the reset synchronizers and the clock mux, and get one fabric period.
set core_clock clk_core
set fabric_clock clk_fabric
set reset_bound 1000
set dfi_budget 600
set scan_budget 625
source constraints/ports.sdc
