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

# Find the southeast pocket
# It runs along the south edge from the east end of the banks there to the core's east edge,
# and holds the fence of the vehicle-motion port registers.
set core [$block getCoreArea]
set bank_east [$core xMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] <= [$core yMin]} {
    set bank_east [expr {max($bank_east, [$box xMax])}]
  }
}
set pin_clearance 20.0
set pocket_west [expr {$bank_east + round($pin_clearance * $dbu)}]
set pocket_east [expr {[$core xMax] - round($pin_clearance * $dbu)}]
puts [format "eco: southeast pocket from x %.2f to %.2f um, banks end at %.2f um" \
  [expr {$pocket_west / double($dbu)}] [expr {$pocket_east / double($dbu)}] [expr {$bank_east / double($dbu)}]]

# Find the vertical tracks of each pin layer
proc layer_tracks {block layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "eco: no layer $layer_name"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "eco: no tracks on $layer_name"
  }
  return [lsort -integer -unique [$grid getGridX]]
}

# Place the pins over the pocket at a regular pitch
# The pins are centered on the pocket, a fixed number of tracks apart, each on a track
# of its own layer, with the base's pin width and depth.
set layer_names [lsort -unique $layers]
if {[llength $layer_names] != 1} {
  error "eco: the pins must share one layer, not $layer_names"
}
set tracks [layer_tracks $block [lindex $layer_names 0]]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set pin_pitch_tracks 4
set pin_pitch [expr {$pin_pitch_tracks * $track_pitch}]
set span [expr {([llength $ports] - 1) * $pin_pitch}]
if {$span > $pocket_east - $pocket_west} {
  error [format "eco: %d pins at %.2f um need %.2f um, the pocket has %.2f um" [llength $ports] \
    [expr {$pin_pitch / double($dbu)}] [expr {$span / double($dbu)}] \
    [expr {($pocket_east - $pocket_west) / double($dbu)}]]
}
set center [expr {($pocket_west + $pocket_east - $span) / 2}]
set first [lindex $tracks 0]
set first [expr {$first + round(double($center - $first) / $track_pitch) * $track_pitch}]
if {$first < $pocket_west} {
  incr first $track_pitch
}
set moved_nets {}
set index 0
foreach port $ports layer $layers {
  set x [expr {$first + $index * $pin_pitch}]
  if {[lsearch -sorted -integer $tracks $x] < 0 || $x > $pocket_east} {
    error "eco: pin $port at $x is off its track or outside the pocket"
  }
  place_pin -pin_name $port -layer $layer -location [list [expr {$x / double($dbu)}] 0.36] -pin_size {0.2 0.72}
  lappend moved_nets [[$block findBTerm $port] getNet]
  incr index
}
puts [format "eco: %d pins placed on %s from x %.2f to %.2f um at a pitch of %.2f um" [llength $ports] \
  [lindex $layer_names 0] [expr {$first / double($dbu)}] [expr {($first + $span) / double($dbu)}] \
  [expr {$pin_pitch / double($dbu)}]]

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
