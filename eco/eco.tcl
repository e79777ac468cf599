# Vehicle-motion pin ECO

source $::env(SCRIPTS_DIR)/load.tcl

# Read the routed base layout
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the ECO's functional constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Record the cells before the change
proc cell_table {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $cells
}
set start_cells [cell_table $block]
puts "eco: [dict size $start_cells] cells in the base layout, fillers aside"

# Freeze the clock network
# Every net that carries a clock, its drivers and the clock pins it feeds keep their cells,
# places and connections, so that repair can neither size nor buffer the tree.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  incr clock_nets
}
puts "eco: $clock_nets clock nets and their drivers held"

# Read the pin order, west to east
set order_file [open $::env(ECO_PIN_ORDER)]
set ports {}
set layers {}
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || $line eq "port,layer"} {
    continue
  }
  lassign [split $line ,] port layer
  if {[$block findBTerm $port] eq "NULL"} {
    error "eco: no port $port"
  }
  lappend ports $port
  lappend layers $layer
}
close $order_file
puts "eco: [llength $ports] ports in the pin order"

# Check that the table names every vehicle-motion port once
set vm_ports {}
foreach bterm [$block getBTerms] {
  if {[string match vm_* [$bterm getName]]} {
    lappend vm_ports [$bterm getName]
  }
}
if {[lsort $ports] ne [lsort $vm_ports]} {
  error "eco: the pin order must name each of the [llength $vm_ports] vehicle-motion ports once"
}

# Start the incremental global route before any net changes
global_route -start_incremental

# Place the pins across the east half of the south edge
# Each pin sits at the middle of its equal share of the half edge, on the nearest
# vertical track, with the base's pin width and depth.
set die [$block getDieArea]
set west [expr {([$die xMin] + [$die xMax]) / 2}]
set share [expr {double([$die xMax] - $west) / [llength $ports]}]
set track_pitch [expr {round(0.48 * $dbu)}]
set moved_nets {}
set index 0
foreach port $ports layer $layers {
  set center [expr {$west + ($index + 0.5) * $share}]
  set x [expr {round($center / $track_pitch) * $track_pitch / double($dbu)}]
  place_pin -pin_name $port -layer $layer -location [list $x 0.36] -pin_size {0.2 0.72}
  lappend moved_nets [[$block findBTerm $port] getNet]
  incr index
}
puts "eco: [llength $ports] pins placed from x [format %.2f [expr {$west / double($dbu)}]] um"

# Remove the wires of the moved nets
foreach net $moved_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route the moved nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# Repair on the extracted routed layout
source $::env(ECO_REPAIR_TCL)

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Count the changes
# A cell counts as moved when its place changed and as resized when its master did.
set end_cells [cell_table $block]
set added 0
set removed 0
set moved 0
set resized 0
set added_masters [dict create]
dict for {name cell} $end_cells {
  if {![dict exists $start_cells $name]} {
    incr added
    dict incr added_masters [lindex $cell 0]
    continue
  }
  set before [dict get $start_cells $name]
  if {[lindex $before 0] ne [lindex $cell 0]} {
    incr resized
  }
  if {[lrange $before 1 2] ne [lrange $cell 1 2]} {
    incr moved
  }
}
dict for {name cell} $start_cells {
  if {![dict exists $end_cells $name]} {
    incr removed
  }
}
puts "eco: cells added $added, moved $moved, removed $removed, resized $resized"
dict for {master count} $added_masters {
  puts "eco: added $count $master"
}

# Report the moved nets' timing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Save the layout and its constraints
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
