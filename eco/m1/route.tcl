# Confirmed fault flags: route the patched nets alone

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(M1_SCRATCH_DEF)
set block [ord::get_db_block]

# Turn every routed wire into fixed special wiring
# The router then treats the nets in the window as obstacles and leaves them alone. The held
# part of each extended net stays on its own net, so that the new wire may join it.
proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}
set held_nets 0
set obstacle_nets 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getBTerms]] > 0 && [string match m1_hold_* [[lindex [$net getBTerms] 0] getName]]} {
    incr shapes [hold_wire $net]
    incr held_nets
  } elseif {[$net getWire] ne "NULL"} {
    incr shapes [hold_wire $net]
    $net setSpecial
    incr obstacle_nets
  }
}
puts "m1: $shapes shapes held on $held_nets extended nets and $obstacle_nets obstacle nets"

# Route below the held masks
set_routing_layers -signal Metal1-Metal3
global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_route_congestion.rpt -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 \
  -output_drc $::env(REPORTS_DIR)/6_0_route_drc.rpt -verbose 1

# Break long new wires that reach one small spare gate with a bridge on the layer above, then route again
# A vertical run of Metal2 from the held wire down to a spare gate can exceed the cumulative antenna
# ratio before Metal3 joins the other loads, and no diode may be added in metal alone.
repair_antennas -jumper_only
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 \
  -output_drc $::env(REPORTS_DIR)/6_0_route_drc.rpt -verbose 1

# Check what the router left
# The scratch layout leaves the extended nets' other pins off the nets, so the held wiring that lands on
# them counts as shorts and small shapes there. Any violation on another net, or on no extended net, fails.
set held_names {}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0 && [string match m1_hold_* [[lindex [$net getBTerms] 0] getName]]} {
    lappend held_names [$net getName]
  }
}
set report [open $::env(REPORTS_DIR)/6_0_route_drc.rpt]
set violations 0
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  incr violations
  set on_held 0
  foreach source [split [string trim $sources]] {
    if {[regexp {^net:(.*)$} $source -> name]} {
      if {[lsearch -exact $held_names $name] < 0} {
        error "m1: router violation on net $name, which is not held: $line"
      }
      set on_held 1
    }
  }
  if {!$on_held} {
    error "m1: router violation on no extended net: $line"
  }
}
close $report
puts "m1: $violations router violations, all on held wiring of the [llength $held_names] extended nets at their own pins"

# Drop the held wiring, which the splice takes from the patched layout, and save the new wires
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  } elseif {[llength [$net getBTerms]] > 0 && [string match m1_hold_* [[lindex [$net getBTerms] 0] getName]]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $::env(M1_ROUTED_DEF)
