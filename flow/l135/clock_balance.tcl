# Clock balance of the 135 MHz level

# As the base's: delay buffers are put ahead of each early tap until the mean arrival at its
# registers is within balance_step of the latest tap's, and the early leaf is brought to a set
# advance ahead of that time. A macro's read data go straight into its capture registers and
# take 6.4 ns or more of the 7.41 ns period, so each macro clock pin is aimed at capture_lead
# ahead of the mean arrival at its own capture registers, or at macro_advance ahead of the
# latest tap, whichever is earlier. Run it with the tree built and the clocks propagated.
global pad_cell balance_step
set pad_cell sg13g2_buf_4
set balance_step 0.04
set pad_delay 0.13
set macro_advance 0.25
set capture_lead [expr {[info exists ::env(CAPTURE_LEAD)] ? $::env(CAPTURE_LEAD) : 0.35}]
set early_advance 0.25
set balance_rounds 4

set block [ord::get_db_block]

# Collect the clock pins below a net, through the tree's buffers and inverters and the data clock gates
proc leaf_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^clk_} [$inst getName]]} {
        continue
      }
      if {[regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Put count buffers in series ahead of an input pin, beside its cell
# The trunk is dont_touch, so the cell and the net are freed for the edit and held again after it.
proc add_pads {iterm count name} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::pad_cell] "${name}_[incr ::pad_serial]"]
    set padded [odb::dbNet_create $block "[$pad getName]_out"]
    $padded setSigType CLOCK
    $iterm disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $padded
    $iterm connect $padded
    $net setDoNotTouch $net_held
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    $pad setDoNotTouch 1
  }
  $inst setDoNotTouch $held
}
set ::pad_serial 0

# Find the groups: each tap's registers, the AXI clock gate's and the early leaf's, and each macro
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_((lane|upper|early)_tap|gates)_} [$inst getName]]} {
    set pins [leaf_pins [[$inst findITerm X] getNet]]
    if {[llength $pins] > 0} {
      dict set groups [$inst getName] [list [$inst findITerm A] $pins]
    }
  }
}
set gate [$block findInst u_clock_reset.u_axi_clock_gate.u_cell]
dict set groups axi [list [$gate findITerm CLK] [leaf_pins [[$gate findITerm GCLK] getNet]]]
# The clock pins of the registers that a DOUT net feeds, directly or through a multiplexer
proc capture_clock_pins {macro} {
  set pins {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        lappend loads {*}[[[$inst findITerm X] getNet] getITerms]
      } else {
        lappend loads $load
      }
    }
    foreach load $loads {
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return [lsort -unique $pins]
}

set captures {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_macro_} [$inst getName]]} {
    set pins [leaf_pins [[$inst findITerm X] getNet]]
    dict set groups [$inst getName] [list [$inst findITerm A] $pins]
    set first [lindex $pins 0]
    set macro [$block findInst [string range $first 0 [expr {[string last / $first] - 1}]]]
    if {$macro eq "NULL" || ![[$macro getMaster] isBlock]} {
      error "clock_balance: [$inst getName] drives $first, not a macro clock pin"
    }
    set capture [capture_clock_pins $macro]
    if {[llength $capture] == 0} {
      error "clock_balance: [$macro getName] feeds no capture register"
    }
    dict set captures [$inst getName] $capture
  }
}

# Pad each group in rounds toward the latest tap's mean arrival
set target ""
for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {name group} $groups {
    dict set arrivals $name [mean_arrival [lindex $group 1]]
  }
  if {$target eq ""} {
    set target -1e9
    dict for {name arrival} $arrivals {
      if {[regexp {^clk_((lane|upper)_tap|gates)_|^axi$} $name]} {
        set target [expr {max($target, $arrival)}]
      }
    }
  }
  set padded 0
  dict for {name group} $groups {
    set aim $target
    if {[regexp {^clk_macro_} $name]} {
      set capture [mean_arrival [dict get $captures $name]]
      set aim [expr {min($target - $macro_advance, $capture - $capture_lead)}]
    } elseif {[regexp {^clk_early_} $name]} {
      set aim [expr {$target - $early_advance}]
    }
    set short [expr {$aim - [dict get $arrivals $name]}]
    set count [expr {int(floor($short / $pad_delay + 0.5))}]
    set count [expr {$short > $balance_step ? max(0, $count) : 0}]
    puts [format "clock_balance: round %d %-36s %4d pins mean %.3f ns, aim %.3f ns, %d pads" $round $name \
      [llength [lindex $group 1]] [dict get $arrivals $name] $aim $count]
    if {$count > 0} {
      add_pads [lindex $group 0] $count clk_pad
      incr padded $count
    }
  }
  if {$padded == 0} {
    break
  }
  detailed_placement
}
puts "clock_balance: $::pad_serial pads in all"
