# Abstract views

# Run it in the flow's environment (make run RUN_SCRIPT=...) once a corner, with VIEW_CORNER
# set to slow, fast or typ and VIEW_DIR to the output folder. Each run loads only its
# corner's libraries, because a session with several corners gives the fast model the slow
# clock-to-output. The LEF is the same from every run.

proc fail {message} {
  puts "abstract_views: ERROR $message"
  exit 1
}

# Read the corner's libraries
set corner $::env(VIEW_CORNER)
switch -- $corner {
  slow {set libraries $::env(SLOW_LIB_FILES)}
  fast {set libraries $::env(FAST_LIB_FILES)}
  typ {set libraries [concat $::env(LIB_FILES)]}
  default {fail "unknown corner $corner"}
}
foreach library $libraries {
  read_liberty $library
}

# Read the routed design with its parasitics and the functional constraints
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::abstract_view 1
read_sdc $::env(BLOCK_SDC)
set parasitics $::env(RESULTS_DIR)/6_final.spef
if {![file readable $parasitics]} {
  fail "cannot read $parasitics"
}
read_spef $parasitics

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Write the views
file mkdir $::env(VIEW_DIR)
write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
puts "abstract_views: $corner model and LEF written to $::env(VIEW_DIR)"
