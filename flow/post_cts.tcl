# Timing repair after the clock tree

# Read the constraints again with the tree built, so that the port budgets count from
# the mean clock arrival at the registers, then repair and legalize.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
repair_timing_helper
detailed_placement
