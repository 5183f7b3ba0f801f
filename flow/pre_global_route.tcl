# Global route preparation

# Apply the port minimum delays that the clock tree stage wrote, which the stage's constraints lack
source $::env(RESULTS_DIR)/4_cts_port_delays.tcl
