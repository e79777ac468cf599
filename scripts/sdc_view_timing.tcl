# Constraint view against sign-off

proc fail {message} {
  puts "sdc_view_timing: FAIL $message"
  exit 1
}

# Interfaces by port name
set interfaces {
  vm_* vehicle-motion
  flt_* fault-status
  sts_* fault-status
  vid_* video
  scan_* scan
  axi_* axi
  rst_* reset
}
proc interface_of {port} {
  foreach {pattern name} $::interfaces {
    if {[string match $pattern $port]} {
      return $name
    }
  }
  fail "the port $port belongs to no interface"
}

# Read sign-off's port paths
# Sign-off lists the worst path of every endpoint with its startpoint. The rows whose startpoint or endpoint
# is a port that one of the patterns names are the figures that the view must give again.
set patterns $::env(VIEW_PORTS)
proc named {port} {
  foreach pattern $::patterns {
    if {[string match $pattern $port]} {
      return 1
    }
  }
  return 0
}
set rows {}
if {[catch {open $::env(SIGNOFF_PATHS)} file]} {
  fail "no sign-off paths: $file"
}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} {
    continue
  }
  if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
    fail "unparsed sign-off row: $line"
  }
  lassign $fields - side check - slack endpoint startpoint
  if {$check in {setup hold} && [string first / $startpoint] < 0 && [named $startpoint]} {
    lappend rows [list $side input $startpoint $endpoint $slack [interface_of $startpoint]]
  } elseif {$check in {{output setup} {output hold}} && [named $endpoint]} {
    lappend rows [list $side output $startpoint $endpoint $slack [interface_of $endpoint]]
  }
}
close $file
if {![llength $rows]} {
  fail "sign-off lists no path of $patterns"
}
puts "sdc_view_timing: [llength $rows] port paths of $patterns in sign-off's report"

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
set worst {}
set counts {}
foreach row $rows {
  lassign $row side direction startpoint endpoint reference interface
  if {$direction eq "input"} {
    set ends [list -from [get_ports $startpoint] -to [get_pins $endpoint]]
  } elseif {[string first / $startpoint] < 0} {
    set ends [list -from [get_ports $startpoint] -to [get_ports $endpoint]]
  } else {
    set ends [list -through [get_pins $startpoint] -to [get_ports $endpoint]]
  }
  dict incr counts $interface
  set paths [find_timing_paths {*}$ends -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "sdc_view_timing: MISS $side $startpoint -> $endpoint has no path with the view"
    incr misses
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set difference [expr {$slack - $reference}]
  if {![dict exists $worst $interface] || abs($difference) > abs([lindex [dict get $worst $interface] 0])} {
    dict set worst $interface [list $difference $row]
  }
  if {abs($difference) > $margin} {
    incr misses
    if {$misses <= 20} {
      puts [format "sdc_view_timing: MISS %s %s -> %s: view %.3f, sign-off %.3f ns" $side $startpoint $endpoint $slack $reference]
    }
  }
}

# Report each interface
foreach {pattern interface} $interfaces {
  if {![dict exists $counts $interface]} {
    continue
  }
  set count [dict get $counts $interface]
  dict unset counts $interface
  if {![dict exists $worst $interface]} {
    puts "sdc_view_timing: $interface $count paths, none timed with the view"
    continue
  }
  lassign [dict get $worst $interface] difference row
  lassign $row side direction startpoint endpoint reference
  puts [format "sdc_view_timing: %s %d paths, largest difference %+.3f ns (%s %s -> %s, sign-off %.3f ns)" \
    $interface $count $difference $side $startpoint $endpoint $reference]
}
if {$misses} {
  fail "$misses of [llength $rows] paths differ from sign-off by more than $margin ns"
}
puts "sdc_view_timing: PASS [llength $rows] paths within $margin ns of sign-off"
