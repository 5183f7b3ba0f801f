# Clocks, derates and port electrical shared by every mode

# PLL clocks
create_clock -name clk_high -period 1250 [get_ports phy_clk_high]
set_clock_uncertainty -setup 35 [get_clocks clk_high]
set_clock_uncertainty -hold 8 [get_clocks clk_high]

create_clock -name clk_low -period 1667 [get_ports phy_clk_low]
set_clock_uncertainty -setup 50 [get_clocks clk_low]
set_clock_uncertainty -hold 8 [get_clocks clk_low]

# Fabric clock
create_clock -name clk_fabric -period 1000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM views are typical only, so their delays get twice the margin.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
