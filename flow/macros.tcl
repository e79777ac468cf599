# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set site_width 0.48
set row_height 3.78

# Spacing between macros
# Neighbouring banks keep a gap of a few um, since their wells and Metal3 reach the
# outline. The gap lies inside the rows' halo, so no cell is placed there.
set abut_x [expr {10 * $site_width}]
set abut_y $row_height
set channel_min 80.0
# Banks 3 and 4 each share a pin channel with the bank that they face. At 100 um the
# channel of bank 4 and bank 7 overflowed global routing at its west mouth, where the
# read data of both banks turns west into the lanes, and at 150 um it still did.
set pin_channel 150.0
set east_pin_channel 200.0
set pocket_min 200.0
set southeast_pocket 220.0
# Give the upper band a quarter of the height left between the rows, about 250 um.
# The template's sixteen row registers of each bit converge there on one multiplexer,
# and a band of 170 um overflowed global routing.
set upper_band_share 0.25

proc fail {message} {
  error "macros: $message"
}

# Index of a bank in its instance name
# The flat name depends on how synthesis flattened the wrapper array:
# u_prev_bank[3].u_macro, u_prev_bank_3_/u_macro or g[3].u_prev_bank.u_macro.
proc bank_index {name stem} {
  set patterns [list \
    [string map [list STEM $stem] {STEM\\?\[(\d+)}] \
    [string map [list STEM $stem] {STEM_(\d+)_}] \
    [string map [list STEM $stem] {\[(\d+)\\?\]\W+STEM\M}]]
  foreach pattern $patterns {
    if {[regexp $pattern $name -> index]} {
      return $index
    }
  }
  fail "no bank index in $name"
}

# Find the memories of one kind by master and instance name
proc find_memories {master_name stem count} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ne $master_name
        || [string first $stem [$inst getName]] < 0} {
      continue
    }
    set index [expr {$count == 1 ? 0 : [bank_index [$inst getName] $stem]}]
    if {[dict exists $found $index]} {
      fail "two instances of $stem $index"
    }
    dict set found $index $inst
  }
  if {[dict size $found] != $count} {
    fail "found [dict size $found] of $count $stem ($master_name)"
  }
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $found $index]} {
      fail "no $stem $index"
    }
  }
  return $found
}

# Round a distance from the core origin down or up onto a grid
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Place a macro with its outline's lower-left corner at x, y from the core origin
proc place_memory {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  $inst setOrient $orient
  $inst setLocation [expr {[$core xMin] + round($x * $dbu)}] \
    [expr {[$core yMin] + round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-32s %-3s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}

set previous [find_memories RM_IHPSG13_1P_512x64_c2_bm_bist u_prev_bank 8]
set live [find_memories RM_IHPSG13_1P_512x64_c2_bm_bist u_live_bank 4]
set log_ram [dict get [find_memories RM_IHPSG13_1P_256x64_c2_bm_bist u_log_ram 1] 0]

set bank_master [[dict get $previous 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set log_height [expr {[[$log_ram getMaster] getHeight] / double($dbu)}]

# Size the bands
set free_height [expr {$core_height - 4 * $bank_height - $abut_y}]
set upper_band [expr {$free_height * $upper_band_share}]
set row_b_y [snap_down [expr {$free_height - $upper_band + $bank_height}] $row_height]
set row_c_y [snap_up [expr {$row_b_y + $bank_height + $abut_y}] $row_height]
set row_d_y [snap_down [expr {$core_height - $bank_height}] $row_height]
set lane_band [expr {$row_b_y - $bank_height}]
set upper_band [expr {$row_d_y - $row_c_y - $bank_height}]
puts [format "macros: lane band %.2f um, upper band %.2f um" $lane_band $upper_band]
if {$lane_band < 2 * ($pin_channel + $bank_height)} {
  fail "lane band of $lane_band um cannot hold banks 3 and 4 and their channels"
}
if {$upper_band < 120.0} {
  fail "upper band of $upper_band um is too low"
}

# Row S on the south edge, pushed west of the southeast pocket
# The pins lie on the bottom edge in R0, so MX turns them north into the lane band.
set row_s_width [expr {3 * $bank_width + 2 * $abut_x}]
set southwest_pocket [snap_down [expr {$core_width - $row_s_width - $southeast_pocket}] $site_width]
if {$southwest_pocket < 40.0} {
  fail "southwest pocket of $southwest_pocket um leaves no room for the clock entry"
}
set x $southwest_pocket
foreach index {0 1 2} {
  place_memory [dict get $previous $index] $x 0.0 MX
  set row_s_east [expr {$x + $bank_width}]
  set x [snap_up [expr {$row_s_east + $abut_x}] $site_width]
}
if {$core_width - $row_s_east < $pocket_min} {
  fail "southeast pocket of [expr {$core_width - $row_s_east}] um"
}

# Rows B and C, with a channel at the west end and one twice as wide between banks 6 and 7
# The east banks lie flush with the core's east edge. With three equal channels, the one
# between banks 6 and 7 overflowed global routing, since most crossings of the rows use it.
set row_bc_spare [expr {$core_width - 3 * $bank_width - $abut_x}]
set row_bc_channel [snap_down [expr {$row_bc_spare / 3}] $site_width]
if {$row_bc_channel < $channel_min} {
  fail "channels of $row_bc_channel um across rows B and C"
}
set row_bc_x [list $row_bc_channel]
lappend row_bc_x [snap_up [expr {[lindex $row_bc_x 0] + $bank_width + $abut_x}] $site_width]
lappend row_bc_x [snap_down [expr {$core_width - $bank_width}] $site_width]
foreach index {5 6 7} x $row_bc_x {
  place_memory [dict get $previous $index] $x $row_b_y R0
}
foreach index {0 1 2} x $row_bc_x {
  place_memory [dict get $live $index] $x $row_c_y MX
}

# Banks 3 and 4 in the lane band, each facing a row across a pin channel
set bank_3_y [snap_up [expr {$bank_height + $pin_channel}] $row_height]
set bank_4_y [snap_down [expr {$row_b_y - $east_pin_channel - $bank_height}] $row_height]
place_memory [dict get $previous 3] $southwest_pocket $bank_3_y R0
# Bank 4 keeps a channel to the east edge for the wires of the east pins.
set bank_4_x [snap_down [expr {$core_width - $bank_width - $row_bc_channel}] $site_width]
place_memory [dict get $previous 4] $bank_4_x $bank_4_y MX

# Row D on the north edge, west part
place_memory [dict get $live 3] [lindex $row_bc_x 0] $row_d_y R0
set log_ram_y [snap_down [expr {$core_height - $log_height}] $row_height]
place_memory $log_ram [lindex $row_bc_x 1] $log_ram_y R0

# Close the slots between abutting banks to vertical wires
# A slot of a few um between two banks holds a handful of Metal2 and Metal4 tracks,
# which global routing counts as a way across the macro rows and then overfills.
set slot_max 20.0
set memories [lsort -real -index 1 [lmap inst [concat [dict values $previous] [dict values $live] [list $log_ram]] {
  list $inst [expr {[[$inst getBBox] xMin] / double($dbu)}]
}]]
set slots 0
foreach left $memories {
  set left_box [[lindex $left 0] getBBox]
  foreach right $memories {
    set right_box [[lindex $right 0] getBBox]
    set gap [expr {([$right_box xMin] - [$left_box xMax]) / double($dbu)}]
    set y_low [expr {max([$left_box yMin], [$right_box yMin])}]
    set y_high [expr {min([$left_box yMax], [$right_box yMax])}]
    if {$gap <= 0 || $gap > $slot_max || $y_high <= $y_low} {
      continue
    }
    foreach layer {Metal2 Metal4} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$left_box xMax] $y_low [$right_box xMin] $y_high
    }
    incr slots
  }
}
puts "macros: $slots slots between banks closed to Metal2 and Metal4"

