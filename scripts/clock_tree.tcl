# Clock insertion delay and skew

# Run it in the flow's environment (make run RUN_SCRIPT=...). CLOCK_CHECK_STAGE names the
# database (6_final by default, with its extracted parasitics; 4_cts on estimates). It
# measures the late clock arrival at the slow corner, with the 5% derate, at every
# register and macro clock pin of clk_core and clk_axi. It fails if the latest arrival
# exceeds the insertion limit or the spread of arrivals exceeds the skew limit.

proc fail {message} {
  puts "clock_tree: ERROR $message"
  exit 1
}

# Limits
# CLOCK_INSERTION_LIMIT and CLOCK_SKEW_LIMIT can set tighter limits, for seeing the check fail, but never looser.
set insertion_limit 3.0
set skew_limit 0.6
foreach {name variable} {CLOCK_INSERTION_LIMIT insertion_limit CLOCK_SKEW_LIMIT skew_limit} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    if {![string is double -strict $::env($name)] || $::env($name) > [set $variable]} {
      fail "$name $::env($name) is not a number within the limit of [set $variable] ns"
    }
    set $variable $::env($name)
  }
}

# Read the design after the tree
set stage [expr {[info exists ::env(CLOCK_CHECK_STAGE)] ? $::env(CLOCK_CHECK_STAGE) : "6_final"}]
set design $::env(RESULTS_DIR)/$stage.odb
if {![file readable $design]} {
  fail "cannot read $design"
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $design
read_sdc $::env(RESULTS_DIR)/$stage.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics $::env(RESULTS_DIR)/$stage.spef
if {[string match 6_* $stage]} {
  if {![file readable $parasitics]} {
    fail "cannot read $parasitics"
  }
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

# Collect the clock pins of registers and macros
set sinks [get_pins -hierarchical * -filter "is_register_clock==1"]
set macros [get_cells -hierarchical * -filter "ref_name=~RM_IHPSG13_*"]
if {[llength $macros] != 13} {
  fail "found [llength $macros] SRAM macros, not 13"
}
foreach macro $macros {
  set sinks [concat $sinks [get_pins -of_objects $macro -filter "name==A_CLK"]]
}

# Find the registers behind a data clock gate
# A register is gated when its clock, through buffers and inverters, comes from a clock gate other than the
# AXI clock gate. They are measured with the rest and also reported apart.
set block [ord::get_db_block]
set gated {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" && [$driver getName] ne "u_clock_reset.u_axi_clock_gate.u_cell"} {
      dict set gated [string map {\\ {}} [$inst getName]] 1
      break
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Measure each clock's arrivals
set earliest 1e9
set latest -1e9
set counted 0
foreach clock {clk_core clk_axi} {
  set low 1e9
  set high -1e9
  set count 0
  set gated_low 1e9
  set gated_high -1e9
  set gated_count 0
  foreach pin $sinks {
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
      continue
    }
    set early [get_property $pin arrival_max_rise]
    set late $early
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "no arrival at [get_full_name $pin]"
    }
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
    incr count
    if {[dict exists $gated [get_name [get_property $pin instance]]]} {
      set gated_low [expr {min($gated_low, $early)}]
      set gated_high [expr {max($gated_high, $late)}]
      incr gated_count
    }
  }
  if {$count == 0} {
    fail "no clock pin of $clock"
  }
  puts [format "clock_tree: %-8s %5d pins, earliest %.3f ns, latest %.3f ns" $clock $count $low $high]
  if {$gated_count > 0} {
    puts [format "clock_tree: %-8s %5d of them behind data clock gates, earliest %.3f ns, latest %.3f ns" $clock \
      $gated_count $gated_low $gated_high]
  }
  set earliest [expr {min($earliest, $low)}]
  set latest [expr {max($latest, $high)}]
  incr counted $count
}

# Judge against the limits
set failures 0
set skew [expr {$latest - $earliest}]
if {$latest > $insertion_limit} {
  puts [format "clock_tree: FAIL insertion delay %.3f ns, limit %.1f ns" $latest $insertion_limit]
  incr failures
} else {
  puts [format "clock_tree: PASS insertion delay %.3f ns, limit %.1f ns" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  puts [format "clock_tree: FAIL skew %.3f ns over %d pins, limit %.1f ns" $skew $counted $skew_limit]
  incr failures
} else {
  puts [format "clock_tree: PASS skew %.3f ns over %d pins, limit %.1f ns" $skew $counted $skew_limit]
}
if {$failures > 0} {
  exit 1
}
