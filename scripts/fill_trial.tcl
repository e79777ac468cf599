# Metal fill of a routed layout

read_db $::env(FILL_ODB)
set block [ord::get_db_block]
if {[llength [$block getFills]] != 0} {
  puts "fill_trial: FAIL $::env(FILL_ODB) holds fill already"
  exit 1
}

# Fill the core by the rules
density_fill -rules $::env(FILL_RULES)

# Count the shapes and their area by layer
set counts [dict create]
set areas [dict create]
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set box [$fill getRect]
  if {![dict exists $counts $layer]} {
    dict set counts $layer 0
    dict set areas $layer 0.0
  }
  dict incr counts $layer
  dict set areas $layer [expr {[dict get $areas $layer] + [$box getDX] * double([$box getDY])}]
}
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach layer $::env(FILL_LAYERS) {
  if {![dict exists $counts $layer]} {
    puts "fill_trial: FAIL no fill on $layer"
    exit 1
  }
  puts [format "fill_trial: %s %d shapes, %.0f um2" $layer [dict get $counts $layer] \
    [expr {[dict get $areas $layer] / $units / $units}]]
}

write_def $::env(FILL_DEF)
puts "fill_trial: wrote $::env(FILL_DEF)"
