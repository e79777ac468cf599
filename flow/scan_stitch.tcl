# Scan stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_chains 7
set video_chain 7
set tree_fanout 8

proc fail {message} {
  error "scan_stitch: $message"
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_tie {inst} {
  expr {$inst ne "NULL" && [string match sg13g2_tie* [[$inst getMaster] getName]]}
}

# Remove a tie cell and its net once nothing else is on the net
# Synthesis may have put a buffer between the tie and the port, so unloaded buffers go first.
proc drop_unloaded_tie {net} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set cell [driver $net]
    if {$cell eq "NULL"} {
      return
    }
    if {[is_tie $cell]} {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      return
    }
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      return
    }
    set input [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $input
  }
}

# Sort the scan flops by clock
# Chains 0 to 6 take the clk_core and clk_axi registers, since the AXI clock gate passes
# every core edge in shift mode, and chain 7 the clk_video registers.
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SCD] ne "NULL"
      && [$master findMTerm SCE] ne "NULL"} {
    lappend scan_flops $inst
  }
}
foreach inst $scan_flops {
  set domain($inst) ""
}
foreach {clocks name} {{clk_core clk_axi} core {clk_video} video} {
  foreach register [all_registers -clock [get_clocks $clocks] -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {![info exists domain($inst)]} {
      continue
    }
    if {$domain($inst) ne "" && $domain($inst) ne $name} {
      fail "[$inst getName] is clocked by both core and video clocks"
    }
    set domain($inst) $name
  }
}
set core_flops {}
set video_flops {}
foreach inst $scan_flops {
  switch -- $domain($inst) {
    core {lappend core_flops $inst}
    video {lappend video_flops $inst}
    default {fail "[$inst getName] has no clock"}
  }
}

# Mark the first stages of synchronizers
# A first stage takes its D from a register of the other clock, or from a constant when
# it belongs to a reset synchronizer. A chain must not end on one.
foreach inst $scan_flops {
  set source [driver [[$inst findITerm D] getNet]]
  set first_stage($inst) [expr {[is_tie $source]
    || ([info exists domain($source)] && $domain($source) ne $domain($inst))}]
}

# Order flops by nearest neighbour from a start point
proc nearest_order {flops start} {
  set remaining {}
  foreach inst $flops {
    lappend remaining [list $inst {*}[centre $inst]]
  }
  set order {}
  lassign $start x y
  while {[llength $remaining] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $remaining {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $remaining $best] inst x y
    lappend order $inst
    set remaining [lreplace $remaining $best $best]
  }
  return $order
}

# Split the core flops into bands of equal size
# Sort them in serpentine stripes from the southwest corner, cut the sequence into
# the chains, then order each chain by nearest neighbour.
set stripe [expr {100 * $dbu}]
set keyed {}
foreach inst $core_flops {
  lassign [centre $inst] x y
  set band [expr {($y - [$core yMin]) / $stripe}]
  set along [expr {$band % 2 == 0 ? $x : -$x}]
  lappend keyed [list $inst $band $along]
}
set keyed [lsort -integer -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set serpentine [lmap item $keyed {lindex $item 0}]
set corner [list [$core xMin] [$core yMin]]
set count [llength $serpentine]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set chains($chain) [nearest_order [lrange $serpentine $first $last] $corner]
}
set chains($video_chain) [nearest_order $video_flops $corner]

# Keep first stages off the chain ends
foreach chain [array names chains] {
  set flops $chains($chain)
  set end [expr {[llength $flops] - 1}]
  set last $end
  while {$last >= 0 && $first_stage([lindex $flops $last])} {
    incr last -1
  }
  if {$last < 0} {
    fail "chain $chain holds only synchronizer first stages"
  }
  if {$last < $end} {
    set chains($chain) [concat [lrange $flops 0 [expr {$last - 1}]] \
      [lrange $flops [expr {$last + 1}] end] [list [lindex $flops $last]]]
  }
}

# Connect scan data along each chain
set scan_mode [port_net scan_mode]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach chain [lsort -integer [array names chains]] {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $chains($chain) {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $previous
    }
  }

  # Gate the chain end with scan_mode on to scan_out
  # The AND holds scan_out low in functional mode. Where the RTL already holds that
  # gate with its chain input tied low, the chain end takes the tie's place. Otherwise
  # the port leaves its tie for a new gate.
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$out_bterm eq "NULL"} {
    fail "no port scan_out\[$chain\]"
  }
  set out_net [$out_bterm getNet]
  set gate [expr {$out_net eq "NULL" ? "NULL" : [driver $out_net]}]
  set tied_input NULL
  if {$gate ne "NULL" && [string match sg13g2_and2_* [[$gate getMaster] getName]]} {
    set inputs [lmap pin {A B} {$gate findITerm $pin}]
    if {[lsearch [lmap iterm $inputs {$iterm getNet}] $scan_mode] >= 0} {
      foreach iterm $inputs {
        if {[$iterm getNet] ne $scan_mode && [is_tie [driver [$iterm getNet]]]} {
          set tied_input $iterm
        }
      }
    }
  }
  if {$tied_input ne "NULL"} {
    set tie_net [$tied_input getNet]
    $tied_input disconnect
    $tied_input connect $previous
    drop_unloaded_tie $tie_net
    puts "scan_stitch: chain $chain ends on the gate [$gate getName]"
  } else {
    if {$out_net ne "NULL"} {
      $out_bterm disconnect
      drop_unloaded_tie $out_net
    }
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm X] connect $gated
    lassign [centre [lindex $chains($chain) end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    # Buffer the port again, since the port buffer went with the tie
    set out_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $out_bterm connect $out_net
    set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    [$port_buffer findITerm A] connect $gated
    [$port_buffer findITerm X] connect $out_net
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
  }
  puts "scan_stitch: chain $chain holds [llength $chains($chain)] flops"
}

# Build the scan enable tree
# Group the enable pins in chain order, so that each buffer drives neighbours, and
# repeat level by level up to the port.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set level {}
foreach chain [lsort -integer [array names chains]] {
  foreach inst $chains($chain) {
    lappend level [$inst findITerm SCE]
  }
}
set depth 0
set buffers 0
while {[llength $level] > $tree_fanout} {
  incr depth
  set next {}
  for {set first 0} {$first < [llength $level]} {incr first $tree_fanout} {
    set group [lrange $level $first [expr {$first + $tree_fanout - 1}]]
    set name "scan_enable_${depth}_[llength $next]"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set x 0
    set y 0
    foreach iterm $group {
      $iterm connect $net
      lassign [centre [$iterm getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr buffers
  }
  set level $next
}
set scan_enable [port_net scan_en]
foreach iterm $level {
  $iterm connect $scan_enable
}
puts "scan_stitch: scan_en drives [llength $scan_flops] flops through $buffers buffers in $depth levels"

# Connect the supplies of the new gates and buffers
global_connect
