# Timing models against the flat layout

proc fail {message} {
  puts "compare_models: ERROR $message"
  exit 1
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Interfaces: name, direction, clock, ports
# The AXI ports are timed against the divided clock and axi_phase against the core clock. The scan outputs
# are held low by scan_mode in the functional mode, so neither side may have a path to them.
set interfaces {
  vm_inputs     input  clk_core  {vm_*}
  vm_ready      output clk_core  {vm_ready}
  fault_status  output clk_core  {flt_* sts_*}
  axi_inputs    input  clk_axi   {axi_*}
  axi_outputs   output clk_axi   {axi_a* axi_b* axi_r* axi_w*}
  axi_phase     output clk_core  {axi_phase}
  video_inputs  input  clk_video {vid_*}
  video_outputs output clk_video {vid_*}
  scan_core     input  clk_core  {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  scan_video    input  clk_video {scan_in[7]}
  scan_outputs  output {}        {scan_out[*]}
}

# The worst slack of an interface's paths, or "none"
proc worst_slack {direction clock patterns side} {
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if {![llength $ports]} {
    fail "no $direction port matches $patterns"
  }
  if {$direction eq "input"} {
    set ends [list -from $ports]
    if {$clock ne ""} {
      lappend ends -to [get_clocks $clock]
    }
  } else {
    set ends [list -to $ports]
    if {$clock ne ""} {
      lappend ends -from [get_clocks $clock]
    }
  }
  set worst none
  foreach path [find_timing_paths {*}$ends -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc measure {interfaces side} {
  set figures {}
  foreach {name direction clock patterns} $interfaces {
    dict set figures $name [worst_slack $direction $clock $patterns $side]
  }
  return $figures
}

set role $::env(VIEW_ROLE)

# Make a broken model
# Shift every delay table of one output's arcs, so that the model no longer matches the layout.
if {$role eq "fault"} {
  set text [read_text $::env(VIEW_MODEL)]
  set start [string first "pin(\"$::env(VIEW_PIN)\")" $text]
  if {$start < 0} {
    fail "$::env(VIEW_MODEL) has no pin $::env(VIEW_PIN)"
  }
  set depth 0
  for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
    switch -- [string index $text $end] {
      "\{" {incr depth}
      "\}" {if {[incr depth -1] == 0} break}
    }
  }
  set group [string range $text $start $end]
  set shifted ""
  set tables 0
  while {[regexp -indices {cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\(([^;]*)\);} $group -> values]} {
    lassign $values first last
    set numbers [regsub -all {[0-9.eE+-]+} [string range $group $first $last] {[expr {&+$::env(VIEW_SHIFT_NS)}]}]
    append shifted [string range $group 0 [expr {$first - 1}]] [subst -novariables -nobackslashes $numbers]
    set group [string range $group [expr {$last + 1}] end]
    incr tables
  }
  append shifted $group
  if {!$tables} {
    fail "pin $::env(VIEW_PIN) has no delay table"
  }
  write_text $::env(VIEW_OUT) [string replace $text $start $end $shifted]
  puts "compare_models: $::env(VIEW_OUT) written, $tables delay tables of $::env(VIEW_PIN) $::env(VIEW_SHIFT_NS) ns later"
  exit 0
}

# Load one corner
# Setup is compared at the slow corner and hold at the fast one.
set corner $::env(VIEW_CORNER)
set side [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$side eq "min" ? "hold" : "setup"}]
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
set design [file rootname [file tail $::env(VIEW_NETLIST)]]

switch -- $role {
  flat {
    # Time the routed netlist with its parasitics and the view's constraints
    read_verilog $::env(VIEW_NETLIST)
    link_design $design
    read_sdc $::env(VIEW_SDC)
    read_spef $::env(VIEW_SPEF)

    # Free scan_en, as the models do
    unset_case_analysis [get_ports scan_en]

    set figures [measure $interfaces $side]
    set output [open $::env(VIEW_OUT) w]
    dict for {name slack} $figures {
      puts $output "$name $slack"
      puts [format "compare_models: flat %s %-14s %s" $check $name $slack]
    }
    close $output
  }

  model {
    # Wrap the model in a netlist with the block's ports
    set ports {}
    set declarations {}
    set connections {}
    foreach line [split [read_text $::env(VIEW_NETLIST)] \n] {
      if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
        lappend ports $name
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
      } elseif {[llength $ports] && [regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
        break
      }
    }
    set wrapper ${design}_wrapper
    set folder [file dirname $::env(VIEW_FLAT)]
    set netlist $folder/wrapper.v
    write_text $netlist "module $wrapper ([join $ports {, }]);\n[join $declarations \n]\n\n  $design u_block ([join $connections {, }]);\nendmodule\n"
    read_liberty $::env(VIEW_MODEL)
    read_verilog $netlist
    link_design $wrapper

    # Take the view's clocks, port delays, drivers, loads and derates
    # The model's delay arcs are nominal, so the derates apply to them as to any cell, while its checks hold
    # the block's own. The model holds the block's exceptions, so they are left out. The AXI clock is made
    # inside the block, so it is declared on the clock port, next to the core clock, since a clock declared on
    # the model's pin would stop the core clock there.
    set kept {}
    foreach line [split [string map [list "\\\n" " "] [read_text $::env(VIEW_SDC)]] \n] {
      set command [lindex [split [string trim $line]] 0]
      if {$command eq "" || [string index $command 0] eq "#"} {
        continue
      }
      if {$command in {current_design set_max_delay set_min_delay set_false_path set_multicycle_path}} {
        continue
      }
      if {$command eq "create_generated_clock"} {
        if {![regexp {^(.*-source \[get_ports \{(\S+)\}\].*) \[get_pins \{[^\}]*\}\]$} $line -> head source]} {
          fail "cannot move the generated clock: $line"
        }
        set line "$head -add \[get_ports {$source}\]"
      }
      lappend kept $line
    }
    set constraints $folder/wrapper_$corner.sdc
    write_text $constraints "[join $kept \n]\n"
    sta::redirect_string_begin
    set failed [catch {read_sdc $constraints} message]
    set said [sta::redirect_string_end]
    puts -nonewline $said
    if {$failed || [regexp -line {^(Warning|Error)} $said]} {
      fail "the wrapper's constraints do not read cleanly: $message"
    }
    unset_case_analysis [get_ports scan_en]

    # Compare the model with the flat figures
    set figures [measure $interfaces $side]
    set flat {}
    foreach line [split [string trim [read_text $::env(VIEW_FLAT)]] \n] {
      dict set flat {*}$line
    }
    set margin $::env(VIEW_MARGIN)
    set misses 0
    puts [format "compare_models: %s at the %s corner, model %s, margin %.3f ns" $check $corner [file tail $::env(VIEW_MODEL)] $margin]
    puts [format "compare_models: %-14s %9s %9s %9s" interface flat model difference]
    dict for {name slack} $figures {
      if {![dict exists $flat $name]} {
        fail "the flat figures lack $name"
      }
      set reference [dict get $flat $name]
      set expect_none [expr {$name eq "scan_outputs"}]
      if {$slack eq "none" || $reference eq "none"} {
        set verdict [expr {$slack eq $reference && $expect_none ? "ok" : "MISS"}]
        set difference -
      } else {
        set difference [format %.3f [expr {$slack - $reference}]]
        set verdict [expr {abs($difference) <= $margin && !$expect_none ? "ok" : "MISS"}]
      }
      if {$verdict ne "ok"} {
        incr misses
      }
      puts [format "compare_models: %-14s %9s %9s %9s %s" $name $reference $slack $difference $verdict]
    }
    if {$misses} {
      puts "compare_models: FAIL $misses of [dict size $figures] interfaces differ by more than $margin ns or in their paths"
      exit 1
    }
    puts "compare_models: PASS [dict size $figures] interfaces within $margin ns"
  }

  default {
    fail "unknown role $role"
  }
}
