# After global placement

# Spare cells

# Add spare gates and flops to the southeast pocket for the later pin move. Their inputs
# are tied low. The gates are dont_touch, so that repair leaves them. The flops stay
# free, since the clock tree must take them as sinks, and share the clock and reset of
# the port registers beside them.
set spare_gates {
  sg13g2_nand2_1 8
  sg13g2_nor2_1 8
  sg13g2_inv_1 6
  sg13g2_buf_2 4
  sg13g2_mux2_1 4
  sg13g2_a21oi_1 4
  sg13g2_o21ai_1 4
}
set spare_flop sg13g2_sdfrbpq_1
set spare_flop_count 12

set db [ord::get_db]
set block [ord::get_db_block]
set group [$block findGroup port_registers]
if {$group eq "NULL"} {
  error "finish: no port_registers group"
}
set box [lindex [[$group getRegion] getBoundaries] 0]

# Take clock and reset from a port register
set reference [lindex [$group getInsts] 0]
set clock_net [[$reference findITerm CLK] getNet]
set reset_net [[$reference findITerm RESET_B] getNet]

# Create a spare with its inputs on a tie cell of its own, at x, y in the fence
proc add_spare {group master name tied_pins other_pins x y} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${name}_tie"]
  set tie_net [odb::dbNet_create $block "${name}_low"]
  [$tie findITerm L_LO] connect $tie_net
  foreach pin $tied_pins {
    [$inst findITerm $pin] connect $tie_net
  }
  foreach {pin net} $other_pins {
    [$inst findITerm $pin] connect $net
  }
  foreach cell [list $inst $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $group addInst $cell
  }
  return $inst
}

# Spread the spares over the fence in a grid
set slots [expr {$spare_flop_count + [tcl::mathop::+ {*}[dict values $spare_gates]]}]
set columns [expr {int(ceil(sqrt($slots)))}]
set locations {}
for {set slot 0} {$slot < $slots} {incr slot} {
  lappend locations \
    [expr {[$box xMin] + ($slot % $columns + 1) * [$box dx] / ($columns + 1)}] \
    [expr {[$box yMin] + ($slot / $columns + 1) * [$box dy] / ($columns + 1)}]
}

# Create the gates
set gates {}
foreach {master count} $spare_gates {
  set inputs {}
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend inputs [$mterm getName]
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    set locations [lassign $locations x y]
    set gate [add_spare $group $master "spare_${master}_$index" $inputs {} $x $y]
    lappend gates [$gate getName] "[$gate getName]_tie"
  }
}
set_dont_touch [get_cells $gates]

# Create the flops
for {set index 0} {$index < $spare_flop_count} {incr index} {
  set locations [lassign $locations x y]
  add_spare $group $spare_flop "spare_flop_$index" {D SCD SCE} [list CLK $clock_net RESET_B $reset_net] $x $y
}
puts "finish: [expr {[llength $gates] / 2}] gates and $spare_flop_count flops in the southeast pocket"

# Free the capture registers
# They were FIRM through global placement; legalization may now move them after sizing.
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "finish: $released capture registers freed for legalization"

# Connect the supplies of the spare cells
global_connect
