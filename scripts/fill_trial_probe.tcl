# Parasitics with the fill tied to ground

foreach lef $::env(PROBE_LEFS) {
  read_lef $lef
}
read_def $::env(PROBE_DEF)
set block [ord::get_db_block]
set fills [$block getFills]
if {[llength $fills] == 0} {
  puts "fill_trial_probe: FAIL $::env(PROBE_DEF) holds no fill"
  exit 1
}

# Extract at nominal capacitance, without the fill and with it
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PROBE_RULES)
write_spef $::env(PROBE_UNFILLED_SPEF)
puts "fill_trial_probe: wrote $::env(PROBE_UNFILLED_SPEF)"

# Tie each fill shape to ground
# The extraction passes over fill shapes, but counts the wires of a supply net. Grounded fill
# gives more capacitance than floating fill, so the result bounds the fill's effect from above.
set ground [$block findNet $::env(PROBE_GROUND)]
if {$ground eq "NULL"} {
  puts "fill_trial_probe: FAIL no net $::env(PROBE_GROUND)"
  exit 1
}
set wire [odb::dbSWire_create $ground ROUTED]
foreach fill $fills {
  set rect [$fill getRect]
  odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
}
puts "fill_trial_probe: [llength $fills] fill shapes tied to $::env(PROBE_GROUND)"

extract_parasitics -ext_model_file $::env(PROBE_RULES)
write_spef $::env(PROBE_SPEF)
puts "fill_trial_probe: wrote $::env(PROBE_SPEF)"
