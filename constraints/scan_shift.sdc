# Scan shift mode

source constraints/clocks.sdc

# Scan clock, through the core clock mux and the fabric clock select to every register
create_clock -name clk_scan -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 50 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# Hold the block in test mode with the chains shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

# Test mode forces both PLL enables low after their flops, so only scan_clk passes the mux gate.
# The timer carries clocks through constants, so the PLL inputs of the gate are cut as well.
set mux_gate [get_full_name [get_cells -filter "ref_name =~ AO222x2*" clock_mux*]]
set_disable_timing [get_pins $mux_gate/A1]
set_disable_timing [get_pins $mux_gate/B1]
# The fabric select's fabric_clk input is cut for the same reason.
set select_gate [get_full_name [get_cells -filter "ref_name =~ AO22x2*" fabric_clock_select*]]
set_disable_timing [get_pins $select_gate/A1]

# Bound the crossings between the scan clock and the PLL clocks, which still run the mux's own flops, to one fabric period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks {clk_high clk_low}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {clk_high clk_low}] -to [get_clocks clk_scan]
# Chains never cross between these clocks, so only the bound above is kept.
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks {clk_high clk_low}]
set_false_path -hold -from [get_clocks {clk_high clk_low}] -to [get_clocks clk_scan]

# Ports on the scan clock, timed by the tester at a fifth of the shift period.
# In test mode the reset synchronizers pass the reset pins straight to every flop, so resets get half the shift period.
set core_clock clk_scan
set fabric_clock clk_scan
set reset_bound 5000
set dfi_budget 2000
set scan_budget 2000
source constraints/ports.sdc
