# Block outline from the synthesized area

# Usage: tclsh outline.tcl REPORT NETLIST... LEF...
# Prints the die and the core as eight numbers in um: die llx lly urx ury, core llx lly urx ury.

set utilization 0.52
set aspect_ratio 1.5
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

proc fail {message} {
  puts stderr "outline: $message"
  exit 1
}

set report [lindex $argv 0]
set lefs [lsearch -all -inline -glob [lrange $argv 1 end] *.lef]
set netlists [lsearch -all -inline -glob -not [lrange $argv 1 end] *.lef]
if {$report eq "" || [llength $lefs] == 0 || [llength $netlists] == 0} {
  fail "usage: outline.tcl REPORT NETLIST... LEF..."
}

# Read the standard-cell area
if {[catch {open $report} channel]} {
  fail "cannot read $report"
}
set stdcell_area ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^stdcell_area_um2\s+([0-9.eE+]+)\s*$} $line -> value]} {
    set stdcell_area $value
  }
}
close $channel
if {$stdcell_area eq "" || $stdcell_area <= 0} {
  fail "no stdcell_area_um2 line in $report"
}

# Read the block sizes of the macro LEFs
array set block_area {}
foreach lef $lefs {
  if {[catch {open $lef} channel]} {
    fail "cannot read $lef"
  }
  set name ""
  set class ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set class ""
    }
    regexp {^\s*CLASS\s+(\S+)} $line -> class
    if {$class eq "BLOCK" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set block_area($name) [expr {$width * $height}]
    }
  }
  close $channel
}
if {[array size block_area] == 0} {
  fail "no block macro in $lefs"
}

# Count the macros of the netlist
set macro_area 0.0
set macro_count 0
foreach netlist $netlists {
  if {[catch {open $netlist} channel]} {
    fail "cannot read $netlist"
  }
  set text [read $channel]
  close $channel
  foreach {-> master} [regexp -all -inline -line {^\s*(\S+)\s+\S+\s*\(} $text] {
    if {[info exists block_area($master)]} {
      set macro_area [expr {$macro_area + $block_area($master)}]
      incr macro_count
    }
  }
}
if {$macro_count == 0} {
  fail "no macro of $lefs in $netlists"
}

# Size the core on the site grid
set core_area [expr {($stdcell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $aspect_ratio / $row_height) * $row_height}]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "0 0 %.2f %.2f %.2f %.2f %.2f %.2f" $die_width $die_height \
  $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
