# Diodes at the input ports of the 135 MHz level

# Inside the released block, inputs without a diode reach about 192 of the kit's antenna ratio
# of 200 on Metal5, so a chip wire joined to such a pin can break the rule at a gate inside.
# add_port_diodes puts an sg13g2_antennanp on the port net of each named input, beside the cell
# that the port drives, and the abstract then counts the diode's diffusion into the pin's
# figures. An input that drives no cell (a register-map bit that is not read) needs none.
proc add_port_diodes {names} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "port_diodes: no sg13g2_antennanp in the libraries"
  }
  set added {}
  set unread 0
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      error "port_diodes: $name is not an input of the design"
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
      incr unread
      continue
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set diode [odb::dbInst_create $block $master "port_diode_[regsub -all {[^A-Za-z0-9]+} $name _]"]
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    lassign [$sink getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend added [$diode getName]
  }
  global_connect
  if {[llength $added] > 0} {
    set_dont_touch [get_cells $added]
  }
  puts "port_diodes: [llength $added] port diodes, $unread inputs drive no cell"
}

# The signal inputs of the design
proc input_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
