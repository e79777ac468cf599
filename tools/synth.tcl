# Synthesis of obelisk_ofm

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Libraries at the slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Layout views for the wire estimate
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Cells kept out of the netlist
# The only clock gates are the instantiated ones, scan flops come with the flow's scan insertion, delay cells
# belong to hold repair, and the design holds no latch.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
# Keep every register of the text under its name and polarity, so that the RTL check pairs them one to one.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Threads
set_thread_count 4

# Design and constraints
# Build options: SYNTH_DEFINES names the RTL's options to switch on (OFM_CONFIRM_FAULTS for the metal
# revision of the ECO revision); none gives the released function
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -D $define
  }
}
read_slang -top obelisk_ofm {*}$defines {*}$sources
# The constraints of the level: the base's unless SYNTH_SDC names a level's own
set sdc [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/func.sdc"}]
read_sdc -read_dir /opt/signoff $sdc

# Keep the instantiated clock gates, also where their enable is constant
set clock_gates [get_cells -filter {ref_name == sg13g2_slgcp_1} *.u_cell]
if {![llength $clock_gates]} {
  error "no sg13g2_slgcp_1 instance found"
}
set_dont_touch $clock_gates

# Build
synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/obelisk_ofm.v

# Count cells as sign-off does, with buffers, inverters and ties apart
set total 0
set buffers 0
set inverters 0
set ties 0
set macro_count 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr total
  set cell_area [expr {$cell_area + $area}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[get_property $cell is_inverter]} {
    incr inverters
  } elseif {[string match sg13g2_tie* $master]} {
    incr ties
  }
}
set logic [expr {$total - $buffers - $inverters - $ties}]

set report [open $out/report.txt w]
puts $report "figure\tvalue"
puts $report "cells\t$total"
puts $report "macros\t$macro_count"
puts $report "buffers\t$buffers"
puts $report "inverters\t$inverters"
puts $report "ties\t$ties"
puts $report "logic_cells\t$logic"
puts $report "stdcell_area_um2\t[format %.1f $cell_area]"
puts $report "macro_area_um2\t[format %.1f $macro_area]"
close $report
puts "cells $total, logic cells $logic, buffers $buffers, inverters $inverters, ties $ties, macros $macro_count"
puts "area of cells [format %.1f $cell_area] um2, of macros [format %.1f $macro_area] um2"
