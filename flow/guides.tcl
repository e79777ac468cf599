# Placement guidance

# Southeast pocket

# Fence the vehicle-motion and fault and status port registers into the pocket east
# of row S. It lies beside their pins on the east edge and beside the south edge that
# the later pin move uses. The spare cells join the same fence after placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 0.48
set row_height 3.78
set fence_density 0.4
set spare_area 1600.0

proc fail {message} {
  error "guides: $message"
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the register behind an input port, through buffers
proc input_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend registers {*}[input_registers [[output_iterm $inst] getNet]]
    } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend registers $inst
    }
  }
  return $registers
}

# Find the register in front of an output port, through buffers
proc output_register {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      return [output_register [[input_iterm $inst] getNet]]
    } elseif {[[$inst getMaster] isSequential]} {
      return $inst
    }
  }
  return NULL
}

# Collect the port registers
set registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && [string match vm_* $name]} {
    set found [input_registers $net]
    if {[llength $found] == 0} {
      fail "input $name reaches no register"
    }
    lappend registers {*}$found
  } elseif {[$bterm getIoType] eq "OUTPUT" && [regexp {^(vm|flt|sts)_} $name]} {
    set found [output_register $net]
    if {$found eq "NULL"} {
      fail "output $name comes from no register"
    }
    lappend registers $found
  }
}
set registers [lsort -unique $registers]

# Size the fence from the cells that it holds
set cell_area $spare_area
foreach inst $registers {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Find the east end of row S
set row_s_east [$core xMin]
set row_s_top [$core yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] == [$core yMin]} {
    set row_s_east [expr {max($row_s_east, [$box xMax])}]
    set row_s_top [expr {max($row_s_top, [$box yMax])}]
  }
}
set pocket_width [expr {([$core xMax] - $row_s_east) / double($dbu)}]
set pocket_height [expr {($row_s_top - [$core yMin]) / double($dbu)}]
set fence_width [expr {ceil($cell_area / $fence_density / $pocket_height / $site_width) * $site_width}]
if {$fence_width > $pocket_width - 40.0} {
  fail "fence of $fence_width um does not fit the pocket of $pocket_width um"
}

# Fence the registers against the east edge of the core
set region [odb::dbRegion_create $block southeast_pocket]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - round($fence_width * $dbu)}] [$core yMin] \
  [$core xMax] $row_s_top
set group [odb::dbGroup_create $region port_registers]
foreach inst $registers {
  $group addInst $inst
}
puts [format "guides: %d port registers fenced in %.2f x %.2f um" \
  [llength $registers] $fence_width $pocket_height]

# DOUT capture registers
# Put the registers of every DOUT bit in the first rows outside the macro's halo, in
# front of its pin. The read takes 6.4 ns of the 8.51 ns period, which leaves no time
# for wire. A live bank's DOUT feeds four template rows, so up to eight rows are used.
# The registers stay FIRM through global placement and are freed for legalization
# after it.
set halo_y 7.56
set capture_rows 8

# Find the registers that a DOUT net feeds, directly or through a hold multiplexer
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

# Index the rows by height
array set row_orient {}
array set row_spans {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_orient([$row_box yMin]) [$row getOrient]
  lappend row_spans([$row_box yMin]) [list [$row_box xMin] [$row_box xMax]]
}

# Move x east onto the first row span that holds a cell of this width from there
proc fit_on_row {spans x width site origin} {
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span span_min span_max
    set start [expr {max($x, $span_min)}]
    set start [expr {$origin + int(ceil(($start - $origin) / double($site))) * $site}]
    if {$start + $width <= $span_max} {
      return $start
    }
  }
  return ""
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
array set next_free {}
set placed_total 0
foreach item [lsort -integer -index 0 $macros] {
  set macro [lindex $item 1]
  set box [$macro getBBox]
  set pins_north [expr {[$macro getOrient] eq "MX"}]
  set captures {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set registers [capture_registers $net]
    if {[llength $registers] == 0} {
      fail "[$macro getName] [[$iterm getMTerm] getName] feeds no register"
    }
    set pin_box [$iterm getBBox]
    foreach register $registers {
      lappend captures [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $register]
    }
  }

  # Rows in front of the pin edge, nearest first
  set rows {}
  set step [expr {round($row_height * $dbu)}]
  for {set row 0} {$row < $capture_rows} {incr row} {
    if {$pins_north} {
      set offset [expr {int(ceil(([$box yMax] + $halo_y * $dbu - [$core yMin]) / double($step)))}]
      lappend rows [expr {[$core yMin] + ($offset + $row) * $step}]
    } else {
      set offset [expr {int(floor(([$box yMin] - $halo_y * $dbu - [$core yMin]) / double($step)))}]
      lappend rows [expr {[$core yMin] + ($offset - 1 - $row) * $step}]
    }
  }

  # Pack the registers along the rows, each as close to its pin as the row allows
  set site [expr {round($site_width * $dbu)}]
  foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture pin_x register
    set width [[$register getMaster] getWidth]
    set wanted [expr {$pin_x - $width / 2}]
    set best ""
    foreach y $rows {
      if {![info exists next_free($y)]} {
        set next_free($y) [$core xMin]
      }
      if {![info exists row_spans($y)]} {
        continue
      }
      set x [fit_on_row $row_spans($y) [expr {max($wanted, $next_free($y))}] $width $site [$core xMin]]
      if {$x eq ""} {
        continue
      }
      if {$best eq "" || abs($x - $wanted) < abs([lindex $best 0] - $wanted)} {
        set best [list $x $y]
      }
    }
    if {$best eq ""} {
      fail "no row in front of [$macro getName] holds [$register getName]"
    }
    lassign $best x y
    $register setOrient $row_orient($y)
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    set next_free($y) [expr {$x + $width}]
    incr placed_total
  }
}
puts "guides: $placed_total DOUT capture registers placed at their pins"
