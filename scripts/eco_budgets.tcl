# ECO port budgets on the base layout

# Run it in the static timer with FINAL_NETLIST, FINAL_SPEF and SLOW_LIBS set. It times the
# base layout at the slow corner against the ECO revision's budgets, 55% of the core
# period on the vehicle-motion ports and 50% on the fault and status outputs (or the
# shares in VM_PCT and FAULT_PCT), and fails on a negative slack.

proc fail {message} {
  puts "eco_budgets: FAIL $message"
  exit 1
}

set vm_share [expr {([info exists ::env(VM_PCT)] ? $::env(VM_PCT) : 55.0) / 100.0}]
set fault_share [expr {([info exists ::env(FAULT_PCT)] ? $::env(FAULT_PCT) : 50.0) / 100.0}]

# Read the routed netlist and its parasitics
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
foreach file [list $::env(FINAL_NETLIST) $::env(FINAL_SPEF)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
read_verilog $::env(FINAL_NETLIST)
link_design obelisk_ofm
# Read the parasitics first, so that the port delays count from the extracted clock arrival.
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Tighten the port budgets to the ECO's
set core_period [expr {[get_property [get_clocks clk_core] period]}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max [expr {$vm_share * $core_period}] [get_ports {vm_valid vm_data[*]}]
set_output_delay {*}$core_outside -max [expr {$vm_share * $core_period}] [get_ports vm_ready]
set_output_delay {*}$core_outside -max [expr {$fault_share * $core_period}] [get_ports {flt_* sts_*}]

# Judge each group
# A search frees the paths of the one before, so each slack is read at once.
set failures 0
foreach {name from to} {
  "vm inputs" {vm_valid vm_data[*]} {}
  "vm_ready" {} {vm_ready}
  "fault and status" {} {flt_* sts_*}
} {
  if {$from ne ""} {
    set paths [find_timing_paths -from [get_ports $from] -path_delay max]
  } else {
    set paths [find_timing_paths -to [get_ports $to] -path_delay max]
  }
  if {[llength $paths] == 0} {
    fail "no path for $name"
  }
  set slack [get_property [lindex $paths 0] slack]
  set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
  puts [format "eco_budgets: %s %-16s slack %.3f ns" $verdict $name $slack]
  if {$slack < 0} {
    incr failures
  }
}
if {$failures > 0} {
  fail "$failures groups miss the ECO budgets"
}
puts [format "eco_budgets: PASS at %.0f%% and %.0f%% of %.4f ns" [expr {100 * $vm_share}] [expr {100 * $fault_share}] $core_period]
