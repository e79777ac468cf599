# Pin placement by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set edge_clearance 10.0

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Find the macro rows
set row_s {}
set row_d {}
set middle {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    lappend row_s $box
  } elseif {[$core yMax] - [$box yMax] < 4 * $dbu} {
    lappend row_d $box
  } else {
    lappend middle $box
  }
}
if {[llength $row_s] == 0 || [llength $row_d] == 0} {
  error "pins: no macro row on the south or north edge"
}
set row_s_west [tcl::mathfunc::min {*}[lmap box $row_s {$box xMin}]]
set row_s_top [tcl::mathfunc::max {*}[lmap box $row_s {$box yMax}]]
set row_d_east [tcl::mathfunc::max {*}[lmap box $row_d {$box xMax}]]
set row_d_bottom [tcl::mathfunc::min {*}[lmap box $row_d {$box yMin}]]

# Rows B and C are the middle rows of three macros
set row_b_bottom ""
foreach box $middle {
  set bottom [$box yMin]
  set count [llength [lsearch -all [lmap other $middle {$other yMin}] $bottom]]
  if {$count >= 3 && ($row_b_bottom eq "" || $bottom < $row_b_bottom)} {
    set row_b_bottom $bottom
  }
}
if {$row_b_bottom eq ""} {
  error "pins: no row of three macros between the edges"
}

# Sort the ports by interface
set interfaces {clock_test video axi vehicle}
foreach interface $interfaces {
  set pins($interface) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  } elseif {[regexp {^(clk_core|rst_core_n|scan_en|scan_mode|scan_in|scan_out)(\[|$)} $name]} {
    lappend pins(clock_test) $name
  } elseif {[regexp {^(clk_video|rst_video_n|vid_)} $name]} {
    lappend pins(video) $name
  } elseif {[regexp {^axi_} $name]} {
    lappend pins(axi) $name
  } elseif {[regexp {^(vm|flt|sts)_} $name]} {
    lappend pins(vehicle) $name
  } else {
    error "pins: port $name belongs to no interface"
  }
}

# Clock, reset and test at the southwest corner
# Keep clk_core nearest the corner, then reset and test in bus order.
set order {}
foreach stem {clk_core rst_core_n scan_mode scan_en scan_in scan_out} {
  foreach name [lsort -dictionary $pins(clock_test)] {
    if {[regexp "^${stem}(\\\[|$)" $name]} {
      lappend order $name
    }
  }
}
set clearance [expr {round($edge_clearance * $dbu)}]
set_io_pin_constraint -group -order -pin_names $order \
  -region bottom:[um [expr {[$core xMin] + $clearance}]]-[um [expr {$row_s_west - $clearance}]]

# Video on the west edge beside rows B and C and the upper band
set_io_pin_constraint -pin_names $pins(video) \
  -region left:[um $row_b_bottom]-[um $row_d_bottom]

# AXI4-Lite on the north edge east of row D
set_io_pin_constraint -pin_names $pins(axi) \
  -region top:[um [expr {$row_d_east + $clearance}]]-[um [expr {[$core xMax] - $clearance}]]

# Vehicle motion, fault and status at the southern end of the east edge
set_io_pin_constraint -pin_names $pins(vehicle) \
  -region right:[um [expr {[$core yMin] + $clearance}]]-[um $row_s_top]

foreach interface $interfaces {
  puts "pins: [llength $pins($interface)] $interface ports constrained"
}
