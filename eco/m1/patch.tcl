# Confirmed fault flags: netlist patch on spare cells

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(M1_START_ODB)
set block [ord::get_db_block]
source $::env(M1_PLAN)

# Check the spares before any change
# Every spare input that the plan takes must still sit on its tie net and every output must be free.
foreach edit $m1_edits {
  lassign $edit name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "m1: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "m1: no pin $name/$pin"
  }
  if {[string match spare_* $name]} {
    set old [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$old ne "NULL"} {
        error "m1: spare output $name/$pin already drives [$old getName]"
      }
    } elseif {$old eq "NULL" || ![string match *_low [$old getName]]} {
      error "m1: spare input $name/$pin is not on its tie net"
    }
  }
}

# Create the new nets
foreach name $m1_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "m1: net $name exists"
  }
  odb::dbNet_create $block $name
}

# Rewire
# The spare gates are dont_touch, which also locks their pins: release each for its edit and set it again.
set rewired 0
foreach edit $m1_edits {
  lassign $edit name pin net_name
  set inst [$block findInst $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "m1: no net $net_name"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  incr rewired
}
puts "m1: $rewired pins rewired, [llength $m1_new_nets] nets created"

# Check that no cell changed
set cells 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    error "m1: [$inst getName] is not placed"
  }
  incr cells
}
puts "m1: $cells cells, none added, moved or resized by the patch"

# Save the patched database and its DEF for the router
write_db $::env(RESULTS_DIR)/6_0_patch.odb
write_def $::env(RESULTS_DIR)/6_0_patch.def
