# Input diodes and clock trunk of the 135 MHz level

# Inside the released block, inputs without a diode reach about 192 of the kit's antenna
# ratio of 200 on Metal5, so a chip wire joined to such a pin can break the rule at a gate
# inside. Each signal input gets an sg13g2_antennanp on its port net, beside the cell that
# the port drives, and the abstract counts the diode's diffusion into the pin's figures. The
# two clock inputs are left as they are: the trunk's first buffer stands beside each pin, and
# the abstract shows their figures. The trunk script then legalizes the diodes with the rest.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "pre_cts: no sg13g2_antennanp in the libraries"
}
set diodes 0
set unread 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name in {clk_core clk_video}} {
    continue
  }
  set net [$bterm getNet]
  set sink NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set sink [$iterm getInst]
      break
    }
  }
  if {$sink eq "NULL"} {
    # An input that the register map ignores drives no gate, so no diode is needed
    incr unread
    continue
  }
  set diode [odb::dbInst_create $block $diode_master "port_diode_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  [$diode findITerm A] connect $net
  lassign [$sink getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
global_connect
set_dont_touch [get_cells port_diode_*]
puts "pre_cts: $diodes port diodes, $unread inputs drive no cell"

source $::env(BASE_FLOW_DIR)/clock_trunk.tcl
