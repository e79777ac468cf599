# Placed timing at the slow corner

# Run it in the flow's environment (make run RUN_SCRIPT=...). It reads the detailed
# placement, repairs setup on wire estimates as the flow does after the clock tree, and
# prints the worst and total negative slack of each clock before and after the repair.

proc fail {message} {
  puts "placed_timing: ERROR $message"
  exit 1
}

set results $::env(RESULTS_DIR)
set design $results/3_place.odb
if {![file readable $design]} {
  fail "cannot read $design"
}

# Read the placement and the constraints
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $design
read_sdc $results/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc report_clocks {stage} {
  foreach clock {clk_core clk_axi clk_video} {
    set worst 0.0
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      set total [expr {$total + $slack}]
      set worst [expr {min($worst, $slack)}]
      incr count
    }
    puts [format "placed_timing: %-12s %-8s WNS %7.3f ns  TNS %9.3f ns  %5d failing endpoints" \
      $stage $clock $worst $total $count]
  }
}

# Report, repair and report again
report_clocks before_repair
repair_timing -setup
estimate_parasitics -placement
report_clocks after_repair
