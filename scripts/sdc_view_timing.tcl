# Constraint view against sign-off

proc fail {message} {
  puts "sdc_view_timing: FAIL $message"
  exit 1
}

# Read sign-off's port paths
# Sign-off lists the worst path of every endpoint with its startpoint. The rows whose startpoint or endpoint
# is one of the named ports are the figures that the view must give again.
set pattern $::env(VIEW_PORTS)
set rows {}
if {[catch {open $::env(SIGNOFF_PATHS)} file]} {
  fail "no sign-off paths: $file"
}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  if {[llength $fields] != 7} {
    fail "unparsed sign-off row: $line"
  }
  lassign $fields - side check - slack endpoint startpoint
  if {$check in {setup hold} && [string match $pattern $startpoint] && [string first / $startpoint] < 0} {
    lappend rows [list $side input $startpoint $endpoint $slack]
  } elseif {$check in {{output setup} {output hold}} && [string match $pattern $endpoint]} {
    lappend rows [list $side output $startpoint $endpoint $slack]
  }
}
close $file
if {![llength $rows]} {
  fail "sign-off lists no path of $pattern"
}
puts "sdc_view_timing: [llength $rows] paths of $pattern in sign-off's report"

# Time the routed netlist flat with the view
# The timer keeps its default settings, reconvergence credit included, as a chip-level run would.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

# Compare each path with sign-off's slack
set margin $::env(VIEW_MARGIN)
set misses 0
set worst_difference 0.0
set worst_row {}
foreach row $rows {
  lassign $row side direction startpoint endpoint reference
  if {$direction eq "input"} {
    set ends [list -from [get_ports $startpoint] -to [get_pins $endpoint]]
  } else {
    set ends [list -through [get_pins $startpoint] -to [get_ports $endpoint]]
    if {[string first / $startpoint] < 0} {
      set ends [list -from [get_ports $startpoint] -to [get_ports $endpoint]]
    }
  }
  set paths [find_timing_paths {*}$ends -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "sdc_view_timing: MISS $side $startpoint -> $endpoint has no path with the view"
    incr misses
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set difference [expr {$slack - $reference}]
  if {abs($difference) > abs($worst_difference)} {
    set worst_difference $difference
    set worst_row $row
  }
  if {abs($difference) > $margin} {
    incr misses
    if {$misses <= 10} {
      puts [format "sdc_view_timing: MISS %s %s -> %s: view %.3f, sign-off %.3f ns" $side $startpoint $endpoint $slack $reference]
    }
  }
}

# Report
if {[llength $worst_row]} {
  lassign $worst_row side direction startpoint endpoint reference
  puts [format "sdc_view_timing: largest difference %+.3f ns (%s %s -> %s, sign-off %.3f ns)" \
    $worst_difference $side $startpoint $endpoint $reference]
}
if {$misses} {
  fail "$misses of [llength $rows] paths differ from sign-off by more than $margin ns"
}
puts "sdc_view_timing: PASS [llength $rows] paths within $margin ns of sign-off"
