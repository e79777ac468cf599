# Scan replacement

# Swap every flop for its scan twin before the power grid is built, since the swap is
# not safe on a database that holds the grid. The twins keep the pins of the plain flop
# and add SCD and SCE, which the stitching after the first placement connects.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc replace_with_twin {inst twin} {
  set block [$inst getBlock]
  set name [$inst getName]
  set dont_touch [$inst isDoNotTouch]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  $scan_inst setDoNotTouch $dont_touch
}

# Tell whether an SDC command names a pin or cell of the given instances
proc names_any {command instances} {
  foreach word [regexp -all -inline {[^\s{}\[\]]+(?:\[[0-9]+\][^\s{}\[\]]*)*} $command] {
    regsub {/[^/]+$} $word {} owner
    if {[dict exists $instances $word] || [dict exists $instances $owner]} {
      return 1
    }
  }
  return 0
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_cells [lmap {plain scan} $scan_twins {set scan}]

# Find the flops and check that each has a twin
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[dict exists $scan_twins $master_name]} {
    lappend flops $inst
  } elseif {$master_name in $scan_cells} {
    foreach pin {SCD SCE} {
      if {[[$inst findITerm $pin] getNet] ne "NULL"} {
        error "scan_replace: [$inst getName] uses its scan pins in function"
      }
    }
  } elseif {[string match sg13g2_*lgcp* $master_name]} {
    continue
  } else {
    error "scan_replace: [$inst getName] ($master_name) has no scan twin"
  }
}

# Save the constraints, since those on the flops' pins go with the old instances
set saved_sdc [file join $::env(OBJECTS_DIR) scan_replace.sdc]
write_sdc -no_timestamp $saved_sdc

# Swap them
set swapped [dict create]
foreach inst $flops {
  dict set swapped [string map {\\ {}} [$inst getName]] 1
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  replace_with_twin $inst $twin
}
puts "scan_replace: [llength $flops] flops swapped for scan flops"

# Apply again the constraints that name a swapped flop
set channel [open $saved_sdc]
set command ""
set restored 0
foreach line [split [read $channel] "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[names_any $command $swapped]} {
    uplevel #0 $command
    incr restored
  }
  set command ""
}
close $channel
puts "scan_replace: $restored constraints on flop pins applied again"
