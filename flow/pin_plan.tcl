# Pins from a pin plan

# Every signal pin takes the plan's edge, layer, centre and width, with the flow's pin depth of 0.72 um.
# The pins are placed in the floorplan and fixed, so the flow's pin placer does not run.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set depth 0.72

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set channel [open $::env(PIN_PLAN)]
set header [gets $channel]
if {$header ne "name,direction,edge,layer,position_um,width_um"} {
  error "pin_plan: $::env(PIN_PLAN) has the header '$header'"
}
set placed 0
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name direction edge layer position width
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin_plan: the design has no port $name"
  }
  if {[string tolower [$bterm getIoType]] ne $direction} {
    error "pin_plan: $name is [$bterm getIoType] in the design, $direction in the plan"
  }
  switch -- $edge {
    south {set location [list $position [expr {[um [$die yMin]] + $depth / 2}]]; set size [list $width $depth]}
    north {set location [list $position [expr {[um [$die yMax]] - $depth / 2}]]; set size [list $width $depth]}
    west {set location [list [expr {[um [$die xMin]] + $depth / 2}] $position]; set size [list $depth $width]}
    east {set location [list [expr {[um [$die xMax]] - $depth / 2}] $position]; set size [list $depth $width]}
    default {error "pin_plan: $name has the edge '$edge'"}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  incr placed
}
close $channel

# Every signal port must be in the plan
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "pin_plan: $placed pins in the plan, $signal_ports signal ports in the design"
}
puts "pin_plan: $placed pins placed from $::env(PIN_PLAN)"
