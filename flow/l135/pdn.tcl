# Power grid of the 135 MHz level

# As the base's, with narrower via stacks from the Metal1 rails to the TopMetal1 straps. A stack
# as wide as the 3.2 um strap, on every row, takes about half the vertical tracks of Metal2 and
# Metal4 in each strap's column. The base's global route overflowed in those columns where the
# lanes' window multiplexers sit, so each stack here is at most two cuts wide. Static drop was
# 0.06% of a 2% limit on the base's full stacks.

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails under TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 60.48 -offset 30.24
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# Cross the SRAM supply pins with Metal5 straps
# The banks' VDD!, VDDARRAY! and VSS! pins run north to south on Metal4, VDD! only in the
# lowest 39 um and VDDARRAY! above it. A 15 um pitch puts straps over both parts in
# either vertical orientation.
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
      lappend sram_masters [$master getName]
    }
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
