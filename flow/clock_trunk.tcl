# Clock trunk

# The core clock enters at the southwest corner, and its farthest sinks lie about 4.5 mm of
# wire away. A trunk of strong buffers, at most trunk_step apart, runs from the port up the
# west channel and along the lane band and the upper band to taps. The tree builder then
# works only below the taps, on the nets that this script hands it in CTS_ARGS. The data
# clock gates hang on taps of their own, fed ahead of the register taps, because a gated
# register waits for its gate too.
global trunk_cell macro_cell trunk_step trunk_cells trunk_nets gate_span gate_group
set trunk_cell sg13g2_buf_16
set macro_cell sg13g2_buf_8
set trunk_step 600.0
set lane_taps 3
set upper_taps 2

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_xmin [expr {[$core xMin] / double($dbu)}]
set core_ymin [expr {[$core yMin] / double($dbu)}]
set core_xmax [expr {[$core xMax] / double($dbu)}]
set core_ymax [expr {[$core yMax] / double($dbu)}]
set core_ymid [expr {($core_ymin + $core_ymax) / 2.0}]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Find the clock nets and the AXI clock gate
set core_clock [$block findNet clk_core]
set video_clock [$block findNet clk_video]
if {$core_clock eq "NULL" || $video_clock eq "NULL"} {
  error "clock_trunk: clock port nets not found"
}
set clock_gate [$block findInst u_clock_reset.u_axi_clock_gate.u_cell]
if {$clock_gate eq "NULL"} {
  error "clock_trunk: AXI clock gate not found"
}
set gated_clock [[$clock_gate findITerm GCLK] getNet]

# Find the data clock gates
set data_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $inst ne $clock_gate} {
    lappend data_gates $inst
  }
}
puts "clock_trunk: [llength $data_gates] data clock gates"
set port_box [[lindex [$core_clock getBTerms] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# Find the west channel between the core edge and the macros
set macro_xmin $core_xmax
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_xmin [expr {min($macro_xmin, [um [[$inst getBBox] xMin]])}]
  }
}
set channel_x [expr {($core_xmin + $macro_xmin) / 2.0}]

# Find the early-leaf registers, which drive the vehicle-motion ready and the fault and status ports, through
# the port buffers
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set early_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(vm_ready|flt_.*|sts_.*)$} [$bterm getName]]} {
    continue
  }
  set driver [net_driver [$bterm getNet]]
  while {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver ne "NULL" && [$driver findITerm CLK] ne "NULL"} {
    lappend early_registers $driver
  }
}
if {[llength $early_registers] == 0} {
  error "clock_trunk: no early-leaf registers found"
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Split each data clock gate's registers into groups of at most gate_group within gate_span, and give each
# group a copy of the gate at its median
# Registers of one gate can sit over half a millimetre apart where their data pulls them. A gate with a tree
# of its own below it puts its registers about 0.5 ns behind the rest, and the whole tree is balanced to the
# latest register. A copy of the gate beside each group drives its registers directly, so a gated register is
# only the gate's delay behind. Each copy takes the gate's clock, enable and test enable.
set gate_span 150.0
set gate_group 8
set gate_buffer sg13g2_buf_4

proc span {items} {
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc split_groups {items} {
  lassign [span $items] width height
  if {($width + $height <= $::gate_span && [llength $items] <= $::gate_group) || [llength $items] < 2} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}

set gated_nets {}
set gate_copies 0
foreach gate $data_gates {
  set net [[$gate findITerm GCLK] getNet]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list $iterm {*}[iterm_location $iterm]]
    }
  }
  if {[llength $items] == 0} {
    error "clock_trunk: clock gate [$gate getName] drives no register"
  }
  set index 0
  foreach group [split_groups $items] {
    set target $gate
    set target_net $net
    if {$index > 0} {
      set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
      set target_net [odb::dbNet_create $block "[$net getName]_copy_$index"]
      $target_net setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$target findITerm GCLK] connect $target_net
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $target_net
      }
      incr gate_copies
    }
    lappend gated_nets $target_net
    set x [dbu [median [lmap item $group {lindex $item 1}]]]
    set y [dbu [median [lmap item $group {lindex $item 2}]]]
    $target setLocation $x $y
    $target setPlacementStatus PLACED

    # Drive the group through a buffer, since the gate alone gives its registers too slow an edge
    set driver [odb::dbInst_create $block [$db findMaster $gate_buffer] "[$target getName]_drive"]
    set gate_output [odb::dbNet_create $block "[$target_net getName]_gate"]
    $gate_output setSigType CLOCK
    [$target findITerm GCLK] disconnect
    [$target findITerm GCLK] connect $gate_output
    [$driver findITerm A] connect $gate_output
    [$driver findITerm X] connect $target_net
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr index
  }
}
puts "clock_trunk: [llength $gated_nets] gated nets, $gate_copies of them on copies of a gate"

# Sort the sinks of the core clock
set register_sinks {}
set macro_sinks {}
set early_sinks {}
set gate_sinks {}
foreach iterm [$core_clock getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $clock_gate} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macro_sinks $iterm
  } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gate_sinks $iterm
  } elseif {[lsearch -exact $early_registers $inst] >= 0} {
    lappend early_sinks $iterm
  } else {
    lappend register_sinks $iterm
  }
}
puts "clock_trunk: [llength $register_sinks] registers, [llength $gate_sinks] data clock gates,\
  [llength $early_sinks] early-leaf registers, [llength $macro_sinks] macros"

# Place the taps at the medians of equal shares of each band's registers, west to east
proc band_taps {sinks count} {
  set located {}
  foreach iterm $sinks {
    lappend located [list $iterm {*}[iterm_location $iterm]]
  }
  set located [lsort -real -index 1 $located]
  set share [expr {int(ceil([llength $located] / double($count)))}]
  set taps {}
  for {set index 0} {$index < $count} {incr index} {
    set group [lrange $located [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
    set xs {}
    set ys {}
    foreach item $group {
      lappend xs [lindex $item 1]
      lappend ys [lindex $item 2]
    }
    lappend taps [list [median $xs] [median $ys]]
  }
  return $taps
}

# Split the registers at the south edge of row B, so that no tap's tree crosses the macro rows
set split_y $core_ymax
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_ymin [um [[$inst getBBox] yMin]]
    if {$macro_ymin > $core_ymid} {
      set split_y [expr {min($split_y, $macro_ymin)}]
    }
  }
}

set lower_sinks {}
set upper_sinks {}
foreach iterm $register_sinks {
  if {[lindex [iterm_location $iterm] 1] < $split_y} {
    lappend lower_sinks $iterm
  } else {
    lappend upper_sinks $iterm
  }
}
set lane_points [band_taps $lower_sinks $lane_taps]
set upper_points [band_taps $upper_sinks $upper_taps]
set early_point [lindex [band_taps $early_sinks 1] 0]
set axi_point [lindex [band_taps [lsearch -all -inline -not -exact [$gated_clock getITerms] [$clock_gate findITerm GCLK]] 1] 0]

# Create a buffer of the trunk at x, y, driven by the net from, and its output net name
proc add_buffer {master name from x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from
  [$inst findITerm X] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $net
  return $net
}

# Run the trunk from a net at x0, y0 to x1, y1, first north or south (or first east or west), with a
# buffer at least every trunk_step; returns the net that arrives
proc add_trunk {name from x0 y0 x1 y1 {first vertical}} {
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / $::trunk_step)))}]
  set net $from
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    if {$first eq "horizontal"} {
      if {$along <= abs($x1 - $x0)} {
        set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
      }
    } elseif {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
      set y $y1
    }
    set net [add_buffer $::trunk_cell "${name}_$index" $net $x $y]
  }
  return $net
}

set trunk_cells {}
set trunk_nets [list $core_clock]

# Build the trunk up the west channel, then east along each band
set lane_y [median [lmap point $lane_points {lindex $point 1}]]
set upper_y [median [lmap point $upper_points {lindex $point 1}]]
set root [add_buffer $trunk_cell clk_trunk_root $core_clock $port_x [expr {$core_ymin + 10.0}]]
set lane_spine [add_trunk clk_trunk_west_lane $root $port_x [expr {$core_ymin + 10.0}] $channel_x $lane_y]
set upper_spine [add_trunk clk_trunk_west_upper $lane_spine $channel_x $lane_y $channel_x $upper_y]

# Hang a tap on the spine at each point, each from the last; returns the tap nets
proc add_taps {name spine x0 y0 points} {
  set taps {}
  set index 0
  foreach point $points {
    lassign $point x y
    set spine [add_trunk "${name}_spine_$index" $spine $x0 $y0 $x $y0]
    set taps [linsert $taps end [add_trunk "${name}_tap_$index" $spine $x $y0 $x $y]]
    set x0 $x
    incr index
  }
  return [list $taps $spine $x0]
}

lassign [add_taps clk_lane $lane_spine $channel_x $lane_y $lane_points] lane_nets lane_end lane_end_x
lassign [add_taps clk_upper $upper_spine $channel_x $upper_y $upper_points] upper_nets upper_end upper_end_x

# Feed the early leaf from the lane spine's east end, and the AXI clock gate from the upper spine's
lassign $early_point early_x early_y
set early_net [add_trunk clk_early_tap $lane_end $lane_end_x $lane_y $early_x $early_y horizontal]
lassign $axi_point axi_x axi_y
set gate_net [add_trunk clk_axi_tap $upper_end $upper_end_x $upper_y $axi_x $axi_y]
[$clock_gate findITerm CLK] disconnect
[$clock_gate findITerm CLK] connect $gate_net
$clock_gate setLocation [dbu $axi_x] [dbu [expr {$axi_y - 5.0}]]
$clock_gate setPlacementStatus PLACED

# Move each register to its nearest tap of its band
proc nearest {location points} {
  lassign $location x y
  set best 0
  set best_distance inf
  set index 0
  foreach point $points {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

foreach iterm $lower_sinks {
  $iterm disconnect
  $iterm connect [lindex $lane_nets [nearest [iterm_location $iterm] $lane_points]]
}
foreach iterm $upper_sinks {
  $iterm disconnect
  $iterm connect [lindex $upper_nets [nearest [iterm_location $iterm] $upper_points]]
}
foreach iterm $early_sinks {
  $iterm disconnect
  $iterm connect $early_net
}

# Give each macro its own buffer beside its clock pin, fed ahead of the nearest tap, so that
# the macros are clocked before their registers (review finding 8)
set tap_points [concat $lane_points $upper_points]
set tap_inputs {}
foreach net [concat $lane_nets $upper_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tap_inputs [[[$iterm getInst] findITerm A] getNet]
    }
  }
}
foreach iterm $macro_sinks {
  set location [iterm_location $iterm]
  set feed [lindex $tap_inputs [nearest $location $tap_points]]
  set name "clk_macro_[regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]"
  $iterm disconnect
  set net [add_buffer $macro_cell $name $feed [lindex $location 0] [lindex $location 1]]
  $iterm connect $net
}

# Feed the data clock gates from a tap of their own beside each register tap, ahead of it
# A gated register waits for its gate and the gate's own tree, so the gates take the clock ahead of the tap
# buffer, on a tree of their own.
set gate_nets {}
set index 0
foreach point $tap_points feed $tap_inputs {
  lappend gate_nets [add_buffer $trunk_cell "clk_gates_$index" $feed {*}$point]
  incr index
}
foreach iterm $gate_sinks {
  set location [iterm_location $iterm]
  if {[lindex $location 1] < $split_y} {
    set tap [nearest $location $lane_points]
  } else {
    set tap [expr {[llength $lane_points] + [nearest $location $upper_points]}]
  }
  $iterm disconnect
  $iterm connect [lindex $gate_nets $tap]
}

# Keep the trunk as built
# The cells are legalized where they stand and then fixed, and their nets get a rule of
# double width and spacing.
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set leaf_nets [concat $lane_nets $upper_nets [list $early_net] $gate_nets]
set inner_nets {}
foreach net [lrange $trunk_nets 1 end] {
  if {[lsearch -exact $leaf_nets $net] < 0} {
    lappend inner_nets [$net getName]
  }
}
create_ndr -name clock_trunk -spacing *2 -width *2
foreach net $inner_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
set_dont_touch [get_nets $inner_nets]
puts "clock_trunk: [llength $trunk_cells] trunk cells, [llength $lane_nets] lane taps, [llength $upper_nets] upper taps,\
  [llength $gate_nets] gate taps"

# Hand the tree builder the nets below the taps
# The nets behind the data clock gates are left out: each gate drives its at most gate_group registers
# directly, and the trees above see the gate's delay and balance its registers against the others. Built as
# trees of their own, they each took an inverter pair, 5,800 cells in all, and ended later.
lappend leaf_nets $gated_clock $video_clock
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -clk_nets [lmap net $leaf_nets {$net getName}]]
puts "clock_trunk: CTS_ARGS $::env(CTS_ARGS)"
