# Clock input diodes and timing repair of the 135 MHz level

# The clock inputs get their diodes beside the first cell that each drives, the trunk's root
# buffer and the video tree's root, once the tree is built. The base's hook then balances the
# taps, repairs timing and legalizes, the diodes with the rest.
source $::env(LEVEL_DIR)/port_diodes.tcl
add_port_diodes {clk_core clk_video}

source $::env(BASE_FLOW_DIR)/post_cts.tcl
