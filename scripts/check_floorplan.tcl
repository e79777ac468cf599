# Floorplan and scan check

# Run it in the flow's environment (make run RUN_SCRIPT=...), which holds the design
# config's settings. FLOORPLAN_CHECK_INPUT names a .odb or .def to check in place of
# the global placement.

set checks 0
set failures 0

proc verdict {name faults detail} {
  global checks failures
  incr checks
  if {[llength $faults] == 0} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    incr failures
    puts "check_floorplan: FAIL $name: [join [lrange $faults 0 7] {; }]"
  }
}

proc abort {message} {
  puts "check_floorplan: ERROR $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    abort "setting $name is not set; run in the flow's environment"
  }
  return [string trim $::env($name)]
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net of a port on the design's side of its port buffer
proc port_net {bterm} {
  set net [$bterm getNet]
  for {set step 0} {$step < 4} {incr step} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      if {[$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 1 && [[$iterm getMTerm] getName] eq "A"} {
        set next [[$inst findITerm X] getNet]
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  return $net
}

# Read the design
set results [setting RESULTS_DIR]
set design [expr {[info exists ::env(FLOORPLAN_CHECK_INPUT)]
  ? $::env(FLOORPLAN_CHECK_INPUT) : "$results/3_3_place_gp.odb"}]
set sdc "$results/2_floorplan.sdc"
foreach file [list $design $sdc] {
  if {![file readable $file]} {
    abort "cannot read $file"
  }
}
puts "check_floorplan: reading $design"
foreach library [setting SLOW_LIB_FILES] {
  read_liberty $library
}
if {[file extension $design] eq ".def"} {
  foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
read_sdc $sdc
set block [ord::get_db_block]
if {$block eq "NULL"} {
  abort "no design in $design"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Routing layers
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set faults {}
if {[setting MAX_ROUTING_LAYER] ne "Metal5"} {
  lappend faults "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not Metal5"
}
if {[setting MIN_ROUTING_LAYER] ni {Metal1 Metal2}} {
  lappend faults "MIN_ROUTING_LAYER is [setting MIN_ROUTING_LAYER]"
}
foreach layer [concat [setting IO_PLACER_H] [setting IO_PLACER_V]] {
  if {$layer ni $signal_layers} {
    lappend faults "pin layer $layer"
  }
}
verdict routing_layers $faults "signals on [setting MIN_ROUTING_LAYER] to Metal5, pins on Metal2 to Metal5"

# Outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
set faults {}
if {abs($aspect - 1.5) > 0.03} {
  lappend faults [format "aspect ratio %.3f" $aspect]
}
if {[$core xMin] < [$die xMin] || [$core yMin] < [$die yMin]
    || [$core xMax] > [$die xMax] || [$core yMax] > [$die yMax]} {
  lappend faults "core outside the die"
}
verdict outline $faults [format "core %.2f x %.2f um, aspect ratio %.3f" $core_width $core_height $aspect]

# Utilization
set report [setting SYNTH_REPORT]
if {[catch {open $report} channel]} {
  abort "cannot read $report"
}
set synthesized ""
foreach line [split [read $channel] "\n"] {
  regexp {^stdcell_area_um2\s+([0-9.eE+]+)\s*$} $line -> synthesized
}
close $channel
if {$synthesized eq ""} {
  abort "no stdcell_area_um2 line in $report"
}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set starting [expr {100.0 * ($synthesized + $macro_area) / $core_area}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set faults {}
if {abs($starting - 52.0) > 0.5} {
  lappend faults [format "starting utilization %.2f%%, target 52 +- 0.5" $starting]
}
# Allow scan replacement (15 um2 a flop), the scan enable tree, ties and spares to add
# 5 points.
if {$placed < $starting - 0.5 || $placed > $starting + 5.0} {
  lappend faults [format "placed utilization %.2f%% against %.2f%% at the start" $placed $starting]
}
verdict utilization $faults [format "%.2f%% from synthesis, %.2f%% placed" $starting $placed]

# Find the memories
proc bank_index {name stem} {
  foreach pattern [list \
    [string map [list STEM $stem] {STEM\\?\[(\d+)}] \
    [string map [list STEM $stem] {STEM_(\d+)_}] \
    [string map [list STEM $stem] {\[(\d+)\\?\]\W+STEM\M}]] {
    if {[regexp $pattern $name -> index]} {
      return $index
    }
  }
  return ""
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  foreach stem {u_prev_bank u_live_bank u_log_ram} {
    if {[string first $stem [$inst getName]] >= 0} {
      set bank($stem[bank_index [$inst getName] $stem]) $inst
    }
  }
}
set faults {}
foreach name {u_prev_bank0 u_prev_bank1 u_prev_bank2 u_prev_bank3 u_prev_bank4 u_prev_bank5
              u_prev_bank6 u_prev_bank7 u_live_bank0 u_live_bank1 u_live_bank2 u_live_bank3 u_log_ram} {
  if {![info exists bank($name)]} {
    lappend faults "no $name"
  }
}
if {[llength $macros] != 13} {
  lappend faults "[llength $macros] macros"
}
verdict memories $faults "13 macros found by master and name"
if {[llength $faults] > 0} {
  abort "cannot check the floorplan without every memory"
}

# Macro legality and orientation
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "$name is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    lappend faults "$name is off the 0.005 um grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
verdict macro_legality $faults "fixed in the core, on grid, apart, none turned 90 degrees"

# Macro rows
proc edge {name side} {
  [[set ::bank($name)] getBBox] $side
}
proc row_faults {names orient} {
  set faults {}
  set previous ""
  foreach name $names {
    if {[[set ::bank($name)] getOrient] ne $orient} {
      lappend faults "$name is [[set ::bank($name)] getOrient], wanted $orient"
    }
    if {$previous ne "" && ([edge $name yMin] != [edge $previous yMin]
        || [edge $name xMin] < [edge $previous xMax])} {
      lappend faults "$name is not in line east of $previous"
    }
    set previous $name
  }
  return $faults
}

set faults [row_faults {u_prev_bank0 u_prev_bank1 u_prev_bank2} MX]
set southwest [um [expr {[edge u_prev_bank0 xMin] - [$core xMin]}]]
set southeast [um [expr {[$core xMax] - [edge u_prev_bank2 xMax]}]]
if {[edge u_prev_bank0 yMin] != [$core yMin]} {
  lappend faults "row S is off the south edge"
}
if {$southeast < 200.0 || $southwest < 40.0} {
  lappend faults [format "pockets %.2f um (southwest) and %.2f um (southeast)" $southwest $southeast]
}
verdict row_s $faults [format "banks 0 to 2 facing north, pockets %.2f um (southwest) and %.2f um (southeast)" \
  $southwest $southeast]

set faults [concat [row_faults {u_prev_bank5 u_prev_bank6 u_prev_bank7} R0] \
  [row_faults {u_live_bank0 u_live_bank1 u_live_bank2} MX]]
set back_gap [um [expr {[edge u_live_bank0 yMin] - [edge u_prev_bank5 yMax]}]]
if {$back_gap < 0.0 || $back_gap > 10.0} {
  lappend faults [format "rows B and C are %.2f um apart" $back_gap]
}
set west [um [expr {min([edge u_prev_bank5 xMin], [edge u_live_bank0 xMin]) - [$core xMin]}]]
set gap 0.0
foreach {first second} {u_prev_bank5 u_prev_bank6 u_prev_bank6 u_prev_bank7} {
  set gap [expr {max($gap, [um [expr {[edge $second xMin] - [edge $first xMax]}]])}]
}
if {$west < 80.0 || $gap < 80.0} {
  lappend faults [format "west channel %.2f um, widest gap %.2f um" $west $gap]
}
verdict rows_b_c $faults [format "back to back, pins south and north, west channel %.2f um, gap %.2f um" \
  $west $gap]

set faults {}
if {[$bank(u_prev_bank3) getOrient] ne "R0" || [$bank(u_prev_bank4) getOrient] ne "MX"} {
  lappend faults "banks 3 and 4 are [$bank(u_prev_bank3) getOrient] and [$bank(u_prev_bank4) getOrient], wanted R0 and MX"
}
set channel_3 [um [expr {[edge u_prev_bank3 yMin] - [edge u_prev_bank0 yMax]}]]
set channel_4 [um [expr {[edge u_prev_bank5 yMin] - [edge u_prev_bank4 yMax]}]]
if {$channel_3 < 80.0 || [edge u_prev_bank3 xMin] > [edge u_prev_bank0 xMax]} {
  lappend faults [format "bank 3 is not over bank 0 across 80 um (%.2f um)" $channel_3]
}
if {$channel_4 < 80.0 || [edge u_prev_bank4 xMax] < [edge u_prev_bank7 xMin]} {
  lappend faults [format "bank 4 is not under bank 7 across 80 um (%.2f um)" $channel_4]
}
set lane_band [um [expr {[edge u_prev_bank5 yMin] - [edge u_prev_bank0 yMax]}]]
if {$lane_band < 705.0 || $lane_band > 955.0} {
  lappend faults [format "lane band %.2f um, not 705 to 955" $lane_band]
}
verdict lane_band $faults [format "%.2f um, bank 3 west across %.2f um, bank 4 east across %.2f um" \
  $lane_band $channel_3 $channel_4]

set faults {}
foreach name {u_live_bank3 u_log_ram} {
  if {[$bank($name) getOrient] ne "R0" || [um [expr {[$core yMax] - [edge $name yMax]}]] > 4.0} {
    lappend faults "$name is not on the north edge facing south"
  }
}
if {[edge u_log_ram xMin] < [edge u_live_bank3 xMax]} {
  lappend faults "the log RAM is west of live bank 3"
}
set upper_band [um [expr {[edge u_live_bank3 yMin] - [edge u_live_bank0 yMax]}]]
if {$upper_band < 150.0 || $upper_band > 300.0} {
  lappend faults [format "upper band %.2f um, not 150 to 300" $upper_band]
}
verdict row_d $faults [format "live bank 3 and the log RAM facing south, upper band %.2f um" $upper_band]

# Keep-outs round the macros
set faults {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - 5 * $dbu && [$row_box xMin] < [$box xMax] + 5 * $dbu
        && [$row_box yMax] > [$box yMin] - 3 * $dbu && [$row_box yMin] < [$box yMax] + 3 * $dbu} {
      lappend faults "[$row getName] reaches into the halo of [$inst getName]"
    }
  }
}
verdict macro_halos $faults "no row within 5 um across or 3 um along of a macro"

# DOUT capture registers at their pins
proc capture_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isSequential] && $pin eq "D"} {
      lappend registers $inst
    } elseif {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && $pin in {A0 A1}} {
      foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
          lappend registers [$load getInst]
        }
      }
    }
  }
  return $registers
}
set faults {}
set farthest 0.0
set captured 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set registers [capture_registers $net]
    if {[llength $registers] == 0} {
      lappend faults "[$inst getName] [[$iterm getMTerm] getName] is not registered"
    }
    lassign [centre [$iterm getBBox]] pin_x pin_y
    foreach register $registers {
      lassign [centre [$register getBBox]] x y
      set distance [um [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > 50.0} {
        lappend faults [format "%s is %.1f um from its pin" [$register getName] $distance]
      }
      incr captured
    }
  }
}
verdict dout_captures $faults \
  [format "%d DOUT registers, the farthest %.1f um from its pin" $captured $farthest]

# Southeast pocket
set faults {}
set spare_gates 0
set spare_flops 0
set group [$block findGroup port_registers]
if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
  lappend faults "no fence of port registers"
} else {
  set fence [lindex [[$group getRegion] getBoundaries] 0]
  if {[$fence xMin] < [edge u_prev_bank2 xMax] || [$fence yMax] > [edge u_prev_bank2 yMax]} {
    lappend faults "the fence leaves the pocket"
  }
  set members [$group getInsts]
  foreach bterm [$block getBTerms] {
    if {![regexp {^(vm|flt|sts)_} [$bterm getName]]} {
      continue
    }
    set pins [expr {[$bterm getIoType] eq "INPUT" ? {D} : {Q Q_N}}]
    set registers {}
    foreach iterm [[port_net $bterm] getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] in $pins} {
        lappend registers [$iterm getInst]
      }
    }
    if {[llength $registers] == 0} {
      lappend faults "[$bterm getName] has no register on its net"
    }
    foreach register $registers {
      if {$register ni $members} {
        lappend faults "the register on [$bterm getName] is outside the fence"
      }
    }
  }
  foreach inst $members {
    if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      incr spare_flops
    } elseif {[$inst isDoNotTouch]} {
      incr spare_gates
    } elseif {[file extension $design] eq ".def"} {
      lappend faults "a DEF holds no dont_touch: check the database"
      break
    } else {
      lappend faults "[$inst getName] is not dont_touch"
    }
  }
  if {$spare_gates < 24 || $spare_flops < 8} {
    lappend faults "$spare_gates spare gates and $spare_flops spare flops"
  }
}
verdict southeast_pocket $faults \
  "port registers fenced with $spare_gates spare gates and $spare_flops spare flops"

# Pins by interface and edge
set faults {}
set count [dict create southwest 0 west 0 north 0 east 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        lappend faults "supply pin $name on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  if {[llength $boxes] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend faults "$name is not placed"
    continue
  }
  set box [lindex $boxes 0]
  lassign [centre $box] x y
  if {[regexp {^(clk_core|rst_core_n|scan_)} $name]} {
    set side southwest
    set ok [expr {[$box yMin] == [$die yMin] && $x < [edge u_prev_bank0 xMin]}]
  } elseif {[regexp {^(clk_video|rst_video_n|vid_)} $name]} {
    set side west
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[regexp {^axi_} $name]} {
    set side north
    set ok [expr {[$box yMax] == [$die yMax] && $x > [edge u_log_ram xMax]}]
  } elseif {[regexp {^(vm|flt|sts)_} $name]} {
    set side east
    set ok [expr {[$box xMax] == [$die xMax] && $y < [edge u_prev_bank2 yMax]}]
  } else {
    lappend faults "$name belongs to no interface"
    continue
  }
  if {!$ok} {
    lappend faults "$name is off the $side stretch"
  }
  if {[[$box getTechLayer] getName] ni $signal_layers} {
    lappend faults "$name on [[$box getTechLayer] getName]"
  }
  dict incr count $side
}
verdict pin_sides $faults "[dict values $count] pins southwest, west, north and east on Metal2 to Metal5"

# Nothing on TopMetal2
set faults {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend faults "[$net getName] has a shape on TopMetal2"
      }
    }
  }
}
verdict top_metal_2 $faults "the grid ends on TopMetal1"

# Scan chains
proc scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set domain [dict create]
foreach {clocks name} {{clk_core clk_axi} core clk_video video} {
  foreach register [all_registers -clock [get_clocks $clocks] -cells] {
    dict set domain [sta::sta_to_db_inst $register] $name
  }
}
set scan_mode [port_net [$block findBTerm scan_mode]]
set on_chain [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set faults {}
  set flops {}
  set net [port_net [$block findBTerm "scan_in\[$chain\]"]]
  set out [port_net [$block findBTerm "scan_out\[$chain\]"]]
  while {$net ne "NULL"} {
    set next {}
    set gates {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && [scan_flop $inst]} {
        lappend next $inst
      } elseif {[string match sg13g2_and2_* [[$inst getMaster] getName]]
          && [[$inst findITerm X] getNet] eq $out
          && $scan_mode in [list [[$inst findITerm A] getNet] [[$inst findITerm B] getNet]]} {
        lappend gates $inst
      }
    }
    if {[llength $next] == 0 && [llength $gates] == 1} {
      break
    }
    if {[llength $next] != 1} {
      lappend faults "the chain forks or stops after [llength $flops] flops"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $on_chain $inst]} {
      lappend faults "[$inst getName] is on chain [dict get $on_chain $inst] too"
      break
    }
    dict set on_chain $inst $chain
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
  set wanted [expr {$chain == 7 ? "video" : "core"}]
  set kinds [lsort -unique [lmap inst $flops {
    expr {[dict exists $domain $inst] ? [dict get $domain $inst] : "unclocked"}
  }]]
  if {$kinds ne $wanted} {
    lappend faults "holds [expr {[llength $kinds] ? $kinds : {no}}] registers, wanted $wanted only"
  }
  if {[llength $flops] > 0} {
    set last [lindex $flops end]
    set source [driver [[$last findITerm D] getNet]]
    if {$source ne "NULL" && ([string match sg13g2_tie* [[$source getMaster] getName]]
        || ([dict exists $domain $source] && [dict get $domain $source] ne $wanted))} {
      lappend faults "ends on the synchronizer first stage [$last getName]"
    }
  }
  verdict scan_chain_$chain $faults "[llength $flops] $wanted flops, scan_in\[$chain\] to the scan_mode gate"
}

# Every flop on a chain and on the scan enable tree
set faults {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  if {![scan_flop $inst]} {
    lappend faults "[$inst getName] has no scan"
    continue
  }
  if {![dict exists $on_chain $inst]} {
    lappend faults "[$inst getName] is on no chain"
  }
  set net [[$inst findITerm SCE] getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set source [driver $net]
    set net [expr {$source ne "NULL" && [string match sg13g2_buf_* [[$source getMaster] getName]]
      ? [[$source findITerm A] getNet] : "NULL"}]
  }
  if {$net eq "NULL"} {
    lappend faults "[$inst getName] is off the scan_en tree"
  }
}
verdict scan_coverage $faults "[dict size $on_chain] flops, each on one chain and on the scan_en tree"

# Supplies
set faults {}
foreach supply {VDD VSS} {
  if {[$block findNet $supply] eq "NULL"} {
    lappend faults "no net $supply"
  } elseif {[catch {check_power_grid -floorplanning -net $supply} message]} {
    lappend faults "$supply: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
verdict supplies $faults "VDD and VSS in one piece, every supply pin connected"

puts "check_floorplan: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
