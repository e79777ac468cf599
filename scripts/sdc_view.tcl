# Constraint view

proc fail {message} {
  puts "sdc_view: ERROR $message"
  exit 1
}

# Load the routed netlist at one corner
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
set design [file rootname [file tail $::env(VIEW_NETLIST)]]
link_design $design

# Time it with the tree built and the extracted parasitics
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

# Measure the mean clock arrival at the registers
set means {}
set generated {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set means $name [mean_clock_arrival $name]
  dict set generated $name [$clock is_generated]
  puts [format "sdc_view: %s mean arrival %.4f ns at the %s corner" $name [dict get $means $name] $corner]
}

# Write the constraints as the timer holds them
set raw [file rootname $::env(VIEW_OUT)].raw
write_sdc -no_timestamp -digits 4 $raw
set file [open $raw]
set text [string map [list "\\\n" " "] [read $file]]
close $file

# Virtual clocks for the ports of generated clocks
# A port delay against a clock generated inside the block shares the clock path up to the generating
# cell with the registers, and a flat run with the timer's default settings credits the ports with that
# common path. Each such clock's ports are timed against a virtual clock of the same waveform instead,
# which has no path in the block, so no credit can arise.
set virtual {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[dict get $generated $name]} {
    set edges [lmap edge [$clock waveform] {format %.4f [expr {$edge * 1e9}]}]
    dict set virtual $name [list ${name}_virtual [format %.4f [get_property $clock period]] $edges]
  }
}

# Resolve the port delays
# Each delay counts from its clock's mean arrival, where the reference pin names the register nearest that
# mean. An input's delay then grows by the mean, and an output's shrinks by it, since the outside register
# is clocked that much later. The mean of a generated clock counts from the master's port, so that the
# delays against its virtual clock, whose edges lie at that port, hold the whole clock path.
set lines {}
set delays {}
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
         $line -> direction delay clock middle rest]} {
    if {![regexp {^ \[get_ports \{([^\}\s]+)\}\]$} $rest -> port] || [regexp -- {-rise|-fall|-clock_fall} $middle]} {
      fail "a port delay of an unexpected form: $line"
    }
    set mean [dict get $means $clock]
    set delay [expr {$direction eq "input" ? $delay + $mean : $delay - $mean}]
    set reference_clock $clock
    if {[dict exists $virtual $clock]} {
      set clock [lindex [dict get $virtual $clock] 0]
      set middle [string map {" -source_latency_included" "" " -network_latency_included" ""} $middle]
    }
    set sides [regexp -all -inline -- {-min|-max} $middle]
    if {![llength $sides]} {
      set sides {-min -max}
      set middle " -min$middle"
    }
    foreach side $sides {
      set middle [regsub -- {-min|-max} $middle $side]
      dict set delays [llength $lines] [list $direction $port [string range $side 1 end] $reference_clock $clock $delay $middle $rest]
      lappend lines {}
    }
    continue
  }
  if {[string match "*reference_pin*" $line]} {
    fail "a delay with a reference pin is left: $line"
  }

  # Give each virtual clock its generated clock's uncertainty and exceptions
  dict for {clock definition} $virtual {
    set name [lindex $definition 0]
    if {[string match "set_clock_uncertainty *" $line] && [lindex $line end] eq $clock} {
      lappend lines $line
      set line [lreplace $line end end $name]
    } elseif {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $line]} {
      set line [string map [list "\[get_clocks {$clock}\]" "\[get_clocks {$clock $name}\]"] $line]
    }
  }
  lappend lines $line

  # Declare each virtual clock after its generated clock
  if {[regexp {^create_generated_clock -name (\S+) } $line -> clock] && [dict exists $virtual $clock]} {
    lassign [dict get $virtual $clock] name period edges
    lappend lines "create_clock -name $name -period $period -waveform {$edges}"
  }
}
foreach clock [dict keys $virtual] {
  if {![regexp -line "^create_clock -name [lindex [dict get $virtual $clock] 0] " [join $lines \n]]} {
    fail "the generated clock $clock was not found in the constraints"
  }
}

# Worst slack of a port's paths, or "none"
proc port_slack {direction port side} {
  set ends [list [expr {$direction eq "input" ? "-from" : "-to"}] [get_ports $port]]
  set worst none
  foreach path [find_timing_paths {*}$ends -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Match each port's worst slack to the project's constraints
# Against its reference register, a port's paths get the reconvergence credit of the clock path that the
# reference register shares with the port's own registers, and the mean holds no on-chip variation. Each
# delay is therefore moved by what its port's worst slack differs from that under the project's
# constraints, measured here with the virtual clocks in place.
dict for {index entry} $delays {
  lassign $entry direction port side
  dict set delays $index [linsert $entry end [port_slack $direction $port $side]]
}
set unmatched [file rootname $::env(VIEW_OUT)].unmatched
set output [open $unmatched w]
set index 0
foreach line $lines {
  if {[dict exists $delays $index]} {
    lassign [dict get $delays $index] direction port side reference_clock clock delay middle rest
    set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\]%s%s" $direction $delay $clock $middle $rest]
  }
  puts $output $line
  incr index
}
close $output
read_verilog $::env(VIEW_NETLIST)
link_design $design
read_spef $::env(VIEW_SPEF)
read_sdc $unmatched
file delete $unmatched
set resolved 0
set matched 0
set largest 0.0
dict for {index entry} $delays {
  lassign $entry direction port side reference_clock clock delay middle rest reference
  set slack [port_slack $direction $port $side]
  if {$reference ne "none" && $slack ne "none"} {
    set shift [expr {$side eq "max" ? $slack - $reference : $reference - $slack}]
    set delay [expr {$delay + $shift}]
    set largest [expr {abs($shift) > abs($largest) ? $shift : $largest}]
    incr matched
  } elseif {$reference ne $slack} {
    fail "$port has [expr {$reference eq "none" ? "no" : "a"}] $side path under the project's constraints but [expr {$slack eq "none" ? "none" : "one"}] in the view"
  }
  lset lines $index [format "set_%s_delay %.4f -clock \[get_clocks {%s}\]%s%s" $direction $delay $clock $middle $rest]
  incr resolved
}
puts [format "sdc_view: %d of %d port delays matched to the project's constraints, largest shift %+.4f ns" \
  $matched $resolved $largest]

# Write the view
set source [file tail $::env(VIEW_SDC)]
set output [open $::env(VIEW_OUT) w]
puts $output "# Obelisk-OFM $mode mode, revision $::env(VIEW_REVISION)"
puts $output "#"
puts $output "# Generated by scripts/sdc_view.tcl from the project's $mode constraints ($source), timed on the routed"
puts $output "# netlist with the $corner corner's libraries and extracted parasitics and the clock tree propagated."
puts $output "# Port delays count from the mean clock arrival at the registers at the $corner corner, measured"
puts $output "# from the edge at the block's clock port:"
dict for {clock mean} $means {
  puts $output [format "#   %-10s %.4f ns" $clock $mean]
}
dict for {clock definition} $virtual {
  puts $output "# The ports of $clock count from the virtual clock [lindex $definition 0], of the same waveform, whose"
  puts $output "# edges lie at the master clock's port."
}
puts $output "# Each port delay is then shifted so that the port's worst slack at the $corner corner equals that under the"
puts $output "# project's constraints, whose reference registers share clock paths with the port's registers."
puts $output "# The case analysis, path exceptions and derates are the project's, whose constraints give their reasons."
puts $output ""
puts $output [join $lines \n]
close $output
file delete $raw
puts "sdc_view: $::env(VIEW_OUT) written, $resolved port delays resolved from [dict size $means] clocks"
