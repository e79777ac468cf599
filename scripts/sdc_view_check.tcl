# Constraint view check

# Load the view netlist
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design [file rootname [file tail $::env(VIEW_NETLIST)]]

# Read the view and keep what the timer says
set view $::env(VIEW_SDC)
puts "sdc_view_check: reading $view"
sta::redirect_string_begin
set failed [catch {read_sdc $view} message]
set said [sta::redirect_string_end]
puts -nonewline $said

# Judge it
# A view that stands alone reads without a single warning, and it must create its clocks and port delays.
set warnings [regexp -all -line {^(Warning|Error)} $said]
if {$failed} {
  puts "sdc_view_check: FAIL $view stops with: $message"
  exit 1
}
if {$warnings} {
  puts "sdc_view_check: FAIL $view gives $warnings warnings"
  exit 1
}
if {![llength [all_clocks]]} {
  puts "sdc_view_check: FAIL $view creates no clock"
  exit 1
}

# Look for what the chip team can't read
# The project's constraints source the sign-off helper and name reference pins, which only this machine resolves.
set file [open $view]
set text [read $file]
close $file
foreach pattern {{^\s*source\s} {reference_pin} {mean_arrival} {clock_tree_built}} {
  if {[regexp -line -- $pattern $text]} {
    puts "sdc_view_check: FAIL $view still holds '$pattern'"
    exit 1
  }
}
puts "sdc_view_check: PASS $view read without warnings, [llength [all_clocks]] clocks"
