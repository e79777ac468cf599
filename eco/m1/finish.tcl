# Confirmed fault flags: the spliced layout

source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_def $::env(M1_SPLICED_DEF)
set block [ord::get_db_block]

# Time with the ECO revision's constraints and the tree as built
set ::clock_tree_built 1
read_sdc $::env(M1_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Check the new wiring
check_antennas -report_file $::env(REPORTS_DIR)/6_1_antenna.rpt

# Save the layout and its constraints
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
