# Clock gate timing

# Run it in the flow's environment (make run RUN_SCRIPT=...), one session for each revision, mode and corner:
# GATING_REVISION (a name for the figures), GATING_MODE (func or shift), GATING_CORNER (slow or fast), GATING_STAGE (a database in the results folder
# of the flow variant), GATING_SDC (the revision's sign-off constraints of the mode), GATING_SPEF (sign-off's
# parasitics of the corner) and GATING_OUT (a file for the figures). It fails where a figure has no timed
# path or a negative slack.
proc fail {message} {
  puts "gating_timing: FAIL $message"
  exit 1
}

foreach name {GATING_REVISION GATING_MODE GATING_CORNER GATING_STAGE GATING_SDC GATING_SPEF GATING_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set revision $::env(GATING_REVISION)
set mode $::env(GATING_MODE)
set corner $::env(GATING_CORNER)
set stage $::env(GATING_STAGE)
set sdc $::env(GATING_SDC)
set parasitics $::env(GATING_SPEF)
set design $::env(RESULTS_DIR)/$stage.odb
foreach file [list $design $sdc $parasitics] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Read one corner, the design and sign-off's parasitics of that corner
switch $corner {
  slow {set libraries $::env(SLOW_LIB_FILES)}
  fast {set libraries $::env(FAST_LIB_FILES)}
  default {fail "unknown corner $corner"}
}
foreach library $libraries {
  read_liberty $library
}
read_db $design
source $::env(PLATFORM_DIR)/setRC.tcl
if {[catch {read_spef $parasitics} message]} {
  fail "cannot read the parasitics: $message"
}

# Read sign-off's constraints of the mode
# The flow leaves scan_en free; the sign-off modes hold it.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}

# Sort the gates and the registers
# A register is gated when its clock, through buffers and inverters, comes from a data clock gate.
set block [ord::get_db_block]
set axi_gate u_clock_reset.u_axi_clock_gate.u_cell

proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return root
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return [expr {[$driver getName] eq $::axi_gate ? "root" : "gate"}]
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return root
    }
    set net [[$driver findITerm A] getNet]
  }
  return root
}

set gate_pins {}
set stall_gate_pins {}
set gated_clock_pins {}
set gated_data_pins {}
set free_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    if {[$inst getName] ne $axi_gate} {
      lappend gate_pins [get_pins [$inst getName]/GATE]
    }
    if {[regexp {^(g_lane\[\d+\]\.u_lane\.u_(best|second)_gate|u_window_fetch\.g_pass\[\d+\]\.u_pass_gate)} \
        [string map {\\ {}} [$inst getName]]]} {
      lappend stall_gate_pins [get_pins [$inst getName]/GATE]
    }
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![string match sg13g2_*df* $master]} {
    continue
  }
  if {[clock_source $clock] eq "gate"} {
    lappend gated_clock_pins [get_pins [$inst getName]/CLK]
    foreach pin {D SCD SCE} {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend gated_data_pins [get_pins [$inst getName]/$pin]
      }
    }
  } else {
    lappend free_clock_pins [get_pins [$inst getName]/CLK]
  }
}
if {[llength $gate_pins] == 0 || [llength $stall_gate_pins] == 0 || [llength $gated_clock_pins] == 0
    || [llength $free_clock_pins] == 0} {
  fail "found [llength $gate_pins] gates, [llength $gated_clock_pins] gated and [llength $free_clock_pins] other registers"
}
puts "gating_timing: $revision $mode $corner: [llength $gate_pins] data clock gates,\
  [llength $gated_clock_pins] gated and [llength $free_clock_pins] other registers"

# Worst slack and its path end, or none where nothing is timed
proc worst {arguments} {
  set paths [find_timing_paths {*}$arguments -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return [list none "" ""]
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    return [list none "" ""]
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list [format %.4f $slack] $start $end]
}

# Measure the gates' enable checks and the paths from free to gated registers
# The lanes' best and second-best gates and the pass-description gates take enables that the fetch stall
# reaches, so their setup check is given apart.
set out [open $::env(GATING_OUT) w]
set misses {}
foreach {figure arguments} [list \
  gating_setup [list -to $gate_pins -path_delay max] \
  gating_hold [list -to $gate_pins -path_delay min] \
  stall_gating_setup [list -to $stall_gate_pins -path_delay max] \
  free_to_gated_hold [list -from $free_clock_pins -to $gated_data_pins -path_delay min] \
  free_to_gated_setup [list -from $free_clock_pins -to $gated_data_pins -path_delay max]] {
  lassign [worst $arguments] slack start end
  if {$slack eq "none"} {
    close $out
    fail "no timed path for $figure"
  }
  puts [format "gating_timing: %-20s %s %s %s %s ns, %s to %s" $figure $revision $mode $corner $slack $start $end]
  puts $out [join [list $revision $mode $corner $figure $slack $start $end] \t]
  if {$slack < 0} {
    lappend misses "$figure $slack ns"
  }
}
close $out
if {[llength $misses] > 0} {
  fail "negative slack: [join $misses {, }]"
}
puts "gating_timing: PASS $revision $mode $corner"
