# Timing repair after the clock tree

# Balance the taps with the clocks propagated, then read the constraints again, so that the
# port budgets count from the mean clock arrival at the registers of the balanced tree.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
source $::env(CLOCK_BALANCE_TCL)
read_sdc $::env(BLOCK_SDC)

# Repair and legalize
repair_timing_helper
detailed_placement
