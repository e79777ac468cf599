# Worst paths by group

proc fail {message} {
  puts "worst_paths: FAIL $message"
  exit 1
}

proc progress {message} {
  puts "worst_paths: $message"
  flush stdout
}

# Check the inputs
foreach name {NETLIST SPEF LIBERTY SDC CORNER REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set inputs [list $::env(NETLIST) $::env(SPEF) $::env(SDC) {*}$::env(LIBERTY)]
set def ""
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  set def $::env(DEF)
  lappend inputs $def
}
set lefs {}
if {[info exists ::env(LEF)]} {
  set lefs $::env(LEF)
  lappend inputs {*}$lefs
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

set corner $::env(CORNER)
switch -glob -- $corner {
  slow* {
    set check setup
    set delay max
  }
  fast* {
    set check hold
    set delay min
  }
  default {
    fail "corner $corner is neither a slow nor a fast one"
  }
}
set mode [file rootname [file tail $::env(SDC)]]
if {$mode ni {func shift}} {
  fail "mode $mode of $::env(SDC) is neither func nor shift"
}
set summary_only [expr {[info exists ::env(SUMMARY)] && $::env(SUMMARY) eq "1"}]
set region {}
if {[info exists ::env(REGION)] && $::env(REGION) ne ""} {
  set region $::env(REGION)
  if {[llength $region] != 4} {
    fail "REGION must be x1 y1 x2 y2 in um, not '$region'"
  }
}
set report [open $::env(REPORT) w]
progress "$check paths of mode $mode at $corner"

# Read the layout
# Read the parasitics before the constraints and again after them. The port delays count from the mean
# clock arrival at the registers, which the constraints compute as they are read, and without parasitics
# that mean comes out early. The output loads that the constraints set are timed rightly only once the
# parasitics are read again.
set started [clock seconds]
if {[catch {
  foreach library $::env(LIBERTY) {
    read_liberty $library
  }
  read_verilog $::env(NETLIST)
  link_design obelisk_ofm
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
} message]} {
  fail "cannot load the design: $message"
}
with_output_to_variable annotation {report_parasitic_annotation}
progress "loaded in [expr {[clock seconds] - $started}] s, [string trim [lindex [split [string trim $annotation] \n] 0]]"

# Sort the registers by clock
# Macros count as registers in the timer, so they are taken out of the clock groups.
set macros [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*"]
if {[llength $macros] == 0} {
  fail "no SRAM macro in $::env(NETLIST)"
}
set macro_names [dict create]
foreach macro $macros {
  dict set macro_names [get_full_name $macro] 1
}

proc clock_registers {clock_name skip} {
  if {[get_clocks -quiet $clock_name] eq ""} {
    return {}
  }
  set found {}
  foreach cell [all_registers -clock $clock_name -edge_triggered -cells] {
    if {![dict exists $skip [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

set axi_registers [clock_registers clk_axi $macro_names]
set skip $macro_names
foreach cell $axi_registers {
  dict set skip [get_full_name $cell] 1
}
set core_registers [clock_registers clk_core $skip]
set video_registers [clock_registers clk_video $macro_names]
set registers [concat $core_registers $axi_registers $video_registers]
progress "[llength $macros] macros, registers: [llength $core_registers] clk_core, [llength $axi_registers] clk_axi,\
  [llength $video_registers] clk_video"

# Clock gate of clk_axi
set clock_gate u_clock_reset.u_axi_clock_gate.u_cell
set gate_delay [expr {[get_property [get_pins $clock_gate/GCLK] arrival_${delay}_rise] -
                      [get_property [get_pins $clock_gate/CLK] arrival_${delay}_rise]}]

# Groups
# Each group has its checks, its modes and one or more searches, of which the worst path counts. The clk_axi
# registers shift on clk_core in the shift mode, where they count as clk_core registers. The crossings and
# resets carry set_max_delay with hold false, so they have setup only.
set vm_inputs [get_ports {vm_valid vm_data[*]}]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set video_inputs [get_ports -filter "direction == input" vid_*]
set video_outputs [get_ports -filter "direction == output" vid_*]
set groups [list \
  core_registers "clk_core register to register" {setup hold} {func shift} \
    [list [list -from $core_registers -to $core_registers]] \
  macro_outputs "SRAM output to register" {setup hold} {func shift} \
    [list [list -from $macros -to $registers]] \
  macro_inputs "register to SRAM input" {setup hold} {func shift} \
    [list [list -from $registers -to $macros]] \
  clk_axi "clk_axi registers, through the clock gate" {setup hold} {func} \
    [list [list -from [concat $registers $macros] -to $axi_registers] \
      [list -from $axi_registers -to [concat $registers $macros]]] \
  axi_clock_gate "enable of the clk_axi clock gate" {setup hold} {func shift} \
    [list [list -to [get_pins $clock_gate/GATE]]] \
  video_registers "clk_video register to register" {setup hold} {func shift} \
    [list [list -from $video_registers -to $video_registers]] \
  vm_inputs "vm_valid, vm_data" {setup hold} {func shift} [list [list -from $vm_inputs]] \
  vm_ready "vm_ready" {setup hold} {func shift} [list [list -to [get_ports vm_ready]]] \
  fault_status "flt_*, sts_*" {setup hold} {func shift} [list [list -to [get_ports {flt_* sts_*}]]] \
  axi_inputs "AXI4-Lite inputs" {setup hold} {func shift} [list [list -from $axi_inputs]] \
  axi_outputs "AXI4-Lite outputs" {setup hold} {func shift} [list [list -to $axi_outputs]] \
  video_inputs "video inputs" {setup hold} {func shift} [list [list -from $video_inputs]] \
  video_outputs "video ready outputs" {setup hold} {func shift} [list [list -to $video_outputs]] \
  scan_inputs "scan_in" {setup hold} {func shift} [list [list -from [get_ports {scan_in[*]}]]] \
  scan_outputs "scan_out, gated off by scan_mode in func" {setup hold} {shift} \
    [list [list -to [get_ports {scan_out[*]}]]] \
  axi_phase "axi_phase" {setup hold} {func shift} [list [list -to [get_ports axi_phase]]] \
  video_to_core "clk_video to clk_core and clk_axi, set_max_delay" {setup} {func shift} \
    [list [list -from [get_clocks clk_video] -to [get_clocks -quiet {clk_core clk_axi}]]] \
  core_to_video "clk_core and clk_axi to clk_video, set_max_delay" {setup} {func shift} \
    [list [list -from [get_clocks -quiet {clk_core clk_axi}] -to [get_clocks clk_video]]] \
  resets "rst_core_n, rst_video_n, set_max_delay" {setup} {func} \
    [list [list -from [get_ports {rst_core_n rst_video_n}]]] \
]
set interface_groups {vm_inputs vm_ready fault_status axi_inputs axi_outputs video_inputs video_outputs scan_inputs \
  scan_outputs axi_phase}

# Path parsing
# A report of format full with input pins gives each stage as two lines: the wire into a cell's input, then
# the cell to its output.
proc parse_paths {text} {
  set paths {}
  set path {}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      set path [dict create start $name end "" group "" section launch launch_clock "" capture_clock "" \
        launch "" capture "" input_delay 0.0 output_delay 0.0 library 0.0 uncertainty 0.0 bound "" points {}]
      continue
    }
    if {$path eq ""} {
      continue
    }
    if {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set path end $name
      continue
    }
    if {[regexp {^Path Group: (.+)$} $line -> group]} {
      dict set path group $group
      continue
    }
    if {![regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^] )?\s*(.+)$} $line -> increment time description]
        && ![regexp {^\s*()(-?\d+\.\d+)\s+(?:[v^] )?\s*(.+)$} $line -> increment time description]} {
      continue
    }
    set section [dict get $path section]
    switch -regexp -matchvar match -- $description {
      {^clock (\S+) \((rise|fall) edge\)} {
        dict set path ${section}_clock [lindex $match 1]
      }
      {^clock network delay} {
        dict set path $section $increment
      }
      {^input external delay} {
        dict set path input_delay $increment
      }
      {^output external delay} {
        dict set path output_delay [expr {abs($increment)}]
      }
      {^clock uncertainty} {
        dict set path uncertainty [expr {abs($increment)}]
      }
      {^library (setup|hold) time} {
        dict set path library [expr {[lindex $match 1] eq "setup" ? -$increment : $increment}]
      }
      {^(max|min)_delay} {
        dict set path bound $increment
      }
      {^data arrival time} {
        dict set path arrival $time
        dict set path section capture
      }
      {^slack } {
        dict set path slack $time
        dict unset path section
        lappend paths $path
        set path {}
      }
      default {
        if {$section eq "launch" && [regexp {^(\S+) \((\S+)\)$} $description -> pin cell]} {
          dict lappend path points [list $pin $cell $increment]
        }
      }
    }
  }
  return $paths
}

# Stages of a path: clock-to-output, the largest cell and wire, the data path, and the dominant part
proc instance_of {pin} {
  set slash [string last / $pin]
  expr {$slash >= 0 ? [string range $pin 0 $slash-1] : ""}
}

proc describe {path} {
  global check macro_names
  set points [dict get $path points]
  set first [instance_of [lindex $points 0 0]]
  set clock_to_output ""
  set largest_cell {"" "" 0.0}
  set largest_wire {"" 0.0}
  set data 0.0
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point $points {
    lassign $point pin cell increment
    set instance [instance_of $pin]
    set data [expr {$data + $increment}]
    if {$previous ne "" && $instance eq $previous} {
      if {$instance eq $first && $clock_to_output eq "" && $cells == 0} {
        set clock_to_output [list [expr {[dict exists $macro_names $instance] ? "macro" : "register"}] $increment]
      } else {
        incr cells
        set cell_delay [expr {$cell_delay + $increment}]
        if {$increment > [lindex $largest_cell 2]} {
          set largest_cell [list $instance $cell $increment]
        }
      }
    } elseif {$previous ne ""} {
      set wire_delay [expr {$wire_delay + $increment}]
      if {$increment > [lindex $largest_wire 1]} {
        set largest_wire [list $pin $increment]
      }
    }
    set previous [expr {$instance eq "" ? $pin : $instance}]
  }
  dict set path data $data
  dict set path cells $cells
  dict set path clock_to_output $clock_to_output
  dict set path largest_cell $largest_cell
  dict set path largest_wire $largest_wire

  # Weigh the parts that take slack away
  set launch [dict get $path launch]
  set capture [dict get $path capture]
  set parts {}
  if {$launch ne "" && $capture ne ""} {
    set skew [expr {$capture - $launch}]
    dict set path skew $skew
    if {$check eq "setup"} {
      lappend parts [list "clock skew, capture earlier than launch" [expr {-$skew}]]
    } else {
      lappend parts [list "clock skew, capture later than launch" $skew]
    }
  }
  if {$check eq "setup"} {
    lappend parts [list "input external delay" [dict get $path input_delay]]
    lappend parts [list "output external delay" [dict get $path output_delay]]
    if {$clock_to_output ne ""} {
      lappend parts [list "[lindex $clock_to_output 0] clock-to-output" [lindex $clock_to_output 1]]
    }
    lappend parts [list "cell delay of $cells cells" $cell_delay]
    lappend parts [list "wire delay" $wire_delay]
  } else {
    lappend parts [list "library hold time" [dict get $path library]]
  }
  set dominant {"" 0.0}
  foreach part $parts {
    if {[lindex $part 1] > [lindex $dominant 1]} {
      set dominant $part
    }
  }
  if {[lindex $dominant 0] eq "" && $check eq "setup"} {
    set dominant [list "data path" $data]
  } elseif {[lindex $dominant 0] eq ""} {
    set dominant [list "hold uncertainty alone" [dict get $path uncertainty]]
  }
  dict set path dominant $dominant
  return $path
}

# Worst path of one or more searches, recovery and removal aside
proc worst_path {searches count} {
  global delay
  set found {}
  foreach search $searches {
    if {[catch {with_output_to_variable text [list report_checks -path_delay $delay {*}$search \
                  -group_path_count $count -endpoint_path_count 1 -sort_by_slack -format full -fields input_pin \
                  -digits 3]} message]} {
      fail "report_checks: $message"
    }
    foreach path [parse_paths $text] {
      if {[dict get $path group] ne "asynchronous"} {
        lappend found [describe $path]
      }
    }
  }
  return [lsort -real -command {apply {{a b} {expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1}}}} $found]
}

# Excerpt of a path, a few lines
proc excerpt {label path} {
  global report check gate_delay
  set lines [list [format "%-16s slack %7.3f ns  path group %s" $label [dict get $path slack] [dict get $path group]]]
  lappend lines "    from [dict get $path start] to [dict get $path end]"
  set timing {}
  if {[dict exists $path skew]} {
    lappend timing [format "launch %.3f, capture %.3f, skew %+.3f" [dict get $path launch] [dict get $path capture] \
      [dict get $path skew]]
  }
  if {[dict get $path bound] ne ""} {
    lappend timing [format "bound %.3f without clock latency" [dict get $path bound]]
  }
  if {[dict get $path input_delay] != 0} {
    lappend timing [format "input delay %.3f" [dict get $path input_delay]]
  }
  if {[dict get $path output_delay] != 0} {
    lappend timing [format "output delay %.3f" [dict get $path output_delay]]
  }
  if {[dict get $path output_delay] == 0 || [dict get $path library] != 0} {
    lappend timing [format "%s %.3f" $check [dict get $path library]]
  }
  lappend lines "    [join $timing {, }]"
  set stages [list [format "data %.3f, %d cells" [dict get $path data] [dict get $path cells]]]
  if {[dict get $path clock_to_output] ne ""} {
    lappend stages [format "%s clock-to-output %.3f" {*}[dict get $path clock_to_output]]
  }
  lassign [dict get $path largest_cell] instance cell increment
  if {$instance ne ""} {
    lappend stages [format "largest cell %s (%s) %.3f" $instance $cell $increment]
  }
  lassign [dict get $path largest_wire] pin increment
  if {$pin ne ""} {
    lappend stages [format "largest wire %.3f into %s" $increment $pin]
  }
  lappend lines "    [join $stages {, }]"
  if {"clk_axi" in [list [dict get $path launch_clock] [dict get $path capture_clock]]} {
    lappend lines [format "    the clock gate adds %.3f ns (CLK to GCLK) to every clk_axi latency" $gate_delay]
  }
  lappend lines [format "    dominant: %s, %.3f ns" {*}[dict get $path dominant]]
  puts $report [join $lines \n]
}

puts $report "Worst $check paths, mode $mode, corner $corner"
puts $report "netlist $::env(NETLIST)"
puts $report "parasitics $::env(SPEF)"
puts $report "constraints $::env(SDC)"
puts $report "Liberty [join $::env(LIBERTY) {, }]"
puts $report "Times in ns. Skew is the capture latency minus the launch latency. For a port, the latency is that"
puts $report "of the register that the port delay refers to."

# Worst paths overall
if {!$summary_only} {
  set count [expr {$check eq "setup" ? 5 : 1}]
  set overall [lrange [worst_path [list {}] $count] 0 [expr {$count - 1}]]
  if {[llength $overall] == 0} {
    fail "no $check path at all"
  }
  puts $report "\nWorst $check paths overall"
  set rank 0
  foreach path $overall {
    incr rank
    excerpt "overall $rank" $path
    progress [format "%s overall %d: %.3f ns at %s" $check $rank [dict get $path slack] [dict get $path end]]
  }
}

# Worst path per group
set missing {}
set summary {}
puts $report "\nWorst $check path per group"
foreach {name title checks modes searches} $groups {
  if {$check ni $checks || $mode ni $modes} {
    continue
  }
  if {$summary_only && $name ni $interface_groups} {
    continue
  }
  set started [clock milliseconds]
  set path [lindex [worst_path $searches 1] 0]
  if {$path eq ""} {
    lappend missing $name
    progress "$check $name: no path"
    puts $report "$name: no path"
    continue
  }
  if {!$summary_only} {
    excerpt "$name ($title)" $path
  }
  progress [format "%s %s: %.3f ns, %.1f s" $check $name [dict get $path slack] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
  if {$name in $interface_groups} {
    lappend summary [format "SUMMARY %s %s %s %s %.3f" $name $mode $corner $check [dict get $path slack]]
  }
}

# Hold endpoints below 0.1 ns
if {$check eq "hold" && !$summary_only} {
  set threshold 0.1
  set low {}
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    # A search frees the paths of the one before, so every property is read at once.
    foreach path_end [find_timing_paths -path_delay min -path_group $clock_name -slack_max $threshold \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set start_clock [get_property $path_end startpoint_clock]
      set start_clock [expr {$start_clock eq "NULL" || $start_clock eq "" ? "none" : [get_name $start_clock]}]
      lappend low [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] \
        $start_clock [get_full_name [get_property $path_end startpoint]]]
    }
  }
  set low [lsort -real -index 0 $low]
  progress "[llength $low] hold endpoints below $threshold ns"

  # Locate each endpoint in the DEF
  # A cell whose size the LEF files give (the macros) is located by its outline, any other by its origin.
  set sizes [dict create]
  foreach lef $lefs {
    set stream [open $lef r]
    while {[gets $stream line] >= 0} {
      regexp {^\s*MACRO (\S+)} $line -> macro
      if {[regexp {^\s*SIZE ([\d.]+) BY ([\d.]+)} $line -> width height]} {
        dict set sizes $macro [list $width $height]
      }
    }
    close $stream
  }
  set locations [dict create]
  if {$def ne ""} {
    set wanted [dict create]
    foreach entry $low {
      set instance [instance_of [lindex $entry 1]]
      dict set wanted [expr {$instance eq "" ? [lindex $entry 1] : $instance}] 1
    }
    set scale 1000.0
    set section ""
    set pin ""
    set stream [open $def r]
    while {[gets $stream line] >= 0} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        set scale [expr {double($units)}]
      } elseif {[regexp {^(COMPONENTS|PINS) } $line -> name]} {
        set section $name
      } elseif {[regexp {^END (COMPONENTS|PINS)} $line]} {
        set section ""
      } elseif {$section eq "COMPONENTS"} {
        if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name cell x y orient]
            && [dict exists $wanted [string map {\\ {}} $name]]} {
          lassign [expr {[dict exists $sizes $cell] ? [dict get $sizes $cell] : {0 0}}] width height
          if {[string match {*[EW]} $orient]} {
            lassign [list $height $width] width height
          }
          dict set locations [string map {\\ {}} $name] [list [expr {$x / $scale}] [expr {$y / $scale}] $width $height]
        }
      } elseif {$section eq "PINS"} {
        if {[regexp {^\s*- (\S+) \+ NET} $line -> pin]} {
          set pin [string map {\\ {}} $pin]
        } elseif {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> x y] && [dict exists $wanted $pin]} {
          dict set locations $pin [list [expr {$x / $scale}] [expr {$y / $scale}] 0 0]
        }
      }
    }
    close $stream
    progress "located [dict size $locations] of [dict size $wanted] endpoint cells in $def"
  }

  puts $report "\nHold endpoints below $threshold ns ([llength $low]), recovery and removal aside"
  if {$def ne ""} {
    puts $report "Location is the cell origin (or port) in the DEF, in um."
  }
  if {[dict size $sizes]} {
    puts $report "Distances count from the outline of the cells that the LEF files give, the macros."
  }
  if {[llength $region]} {
    puts $report "Distance is from the region x [lindex $region 0] to [lindex $region 2], y [lindex $region 1] to\
      [lindex $region 3] um."
  }
  foreach entry $low {
    lassign $entry slack endpoint start_clock startpoint
    set instance [instance_of $endpoint]
    if {$instance eq ""} {
      set instance $endpoint
    }
    set line [format "%7.3f  %s  from %s (%s)" $slack $endpoint $startpoint $start_clock]
    if {[dict exists $locations $instance]} {
      lassign [dict get $locations $instance] x y width height
      append line [format "  at %.1f %.1f" $x $y]
      if {[llength $region]} {
        lassign $region x1 y1 x2 y2
        set dx [expr {max($x1 - $x - $width, 0.0, $x - $x2)}]
        set dy [expr {max($y1 - $y - $height, 0.0, $y - $y2)}]
        append line [format "  %.0f um from the region" [expr {hypot($dx, $dy)}]]
      }
    } elseif {$def ne ""} {
      append line "  not in the DEF"
    }
    puts $report $line
  }
}

# Summary per interface
puts $report "\nSummary per interface"
foreach line $summary {
  puts $report "worst_paths: $line"
  progress $line
}
close $report

if {[llength $missing]} {
  fail "no $check path for [join $missing {, }] in mode $mode at $corner"
}
progress "PASS $check, mode $mode, $corner, [llength $summary] interface groups"
