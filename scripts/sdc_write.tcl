# Constraints as the timer reads them

# Run it in the static timer with SLOW_LIBS, NETLIST, SDC and OUT set. It reads the SDC on
# the netlist before the tree, so that port delays count from the clock edge, and writes
# every constraint back with its values resolved.
foreach name {SLOW_LIBS NETLIST SDC OUT} {
  if {![info exists ::env($name)]} {
    puts "sdc_write: FAIL $name is not set"
    exit 1
  }
}
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design obelisk_ofm
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUT)
puts "sdc_write: $::env(SDC) written as $::env(OUT)"
