# Abstract views

proc fail {message} {
  puts "abstract_views: ERROR $message"
  exit 1
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

read_db $::env(VIEW_ODB)
set block [[[ord::get_db] getChip] getBlock]
set design [$block getName]
set folder $::env(VIEW_DIR)
file mkdir $folder

switch -- $::env(VIEW_STEP) {
  layout {
    # Write the abstract
    set lef $folder/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Drop the TopMetal1 obstruction
    # The block's only TopMetal1 shapes are its supply straps, which are pins, and the chip lands its
    # TopVia2 arrays on them. Metal1 to Metal5 stay blocked over the whole die.
    set text [read_text $lef]
    set at [string first "\n  OBS\n" $text]
    if {$at < 0} {
      fail "$lef has no obstruction"
    }
    set head [string range $text 0 $at]
    set tail [string range $text [expr {$at + 1}] end]
    set tail [regsub {\n    LAYER TopMetal1 ;\n     RECT [^\n]*;} $tail ""]
    write_text $lef $head$tail

    # Check the pin layers and the obstructions
    set die [$block getDieArea]
    set whole [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
      expr {$value / double([$block getDbUnitsPerMicron])}
    }]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      if {![regexp "LAYER $layer ;\\n *RECT +(\\S+) (\\S+) (\\S+) (\\S+) ;" $tail -> x1 y1 x2 y2]
          || [tcl::mathop::+ {*}[lmap edge [list $x1 $y1 $x2 $y2] bound $whole {expr {abs($edge - $bound)}}]] > 0.001} {
        fail "$lef does not block $layer over the die"
      }
    }
    if {[string match "*LAYER TopMetal1*" $tail]} {
      fail "$lef still blocks TopMetal1"
    }
    foreach bterm [$block getBTerms] {
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$supply ? $layer ne "TopMetal1" : $layer ni {Metal2 Metal3 Metal4 Metal5}} {
            fail "pin [$bterm getName] has a shape on $layer"
          }
        }
      }
    }
    puts "abstract_views: $lef written, pins on Metal2 to Metal5 and TopMetal1, Metal1 to Metal5 blocked"

    # Write the netlists
    # The plain netlist leaves out the fill cells, which have no signal pins. The supply netlist keeps
    # every cell, for the chip's LVS.
    set fillers {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
          }
        }
        if {!$signals} {
          lappend fillers [$master getName]
        }
      }
    }
    write_verilog -remove_cells $fillers $folder/$design.v
    write_verilog -include_pwr_gnd $folder/${design}_pg.v
    puts "abstract_views: netlists written, cells of [llength $fillers] fill masters left out of $design.v"

    # Take the cut resistances from the technology LEF
    # The flow's RC settings store a tenth of them in the database, and sign-off extracts with the LEF's.
    set layer ""
    set type ""
    foreach line [split [read_text $::env(VIEW_TECH_LEF)] \n] {
      if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
        set type ""
      } elseif {[regexp {^\s*TYPE\s+(\w+)} $line -> word]} {
        set type $word
      } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
        set cut [[ord::get_db_tech] findLayer $layer]
        puts "abstract_views: $layer [$cut getResistance] ohm in the database, $ohms in the LEF"
        $cut setResistance $ohms
      } elseif {[regexp {^\s*END\s+} $line]} {
        set type ""
      }
    }

    # Extract the parasitics
    extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
    set nominal $::env(VIEW_WORK)/nominal.spef
    write_spef $nominal

    # Scale the capacitance for each corner
    set text [read_text $nominal]
    if {[string first "\n*C_UNIT 1 PF\n" $text] < 0} {
      fail "$nominal does not count capacitance in pF"
    }
    foreach {corner scale} $::env(VIEW_CAPACITANCE) {
      write_text $folder/${design}_$corner.spef [string map [list "\n*C_UNIT 1 PF\n" "\n*C_UNIT $scale PF\n"] $text]
      puts "abstract_views: ${design}_$corner.spef written, capacitance times $scale"
    }
  }

  model {
    # Load one corner
    set corner $::env(VIEW_CORNER)
    foreach library $::env(VIEW_LIBS) {
      read_liberty $library
    }

    # Read the functional constraints and the corner's parasitics
    # The constraints skip the boundary drivers for a view, and scan_en stays free, as in the flow, so that
    # the model keeps the scan inputs' checks.
    set ::clock_tree_built 1
    set ::abstract_view 1
    set ::env(SCAN_EN_FREE) 1
    read_sdc $::env(VIEW_SDC)
    read_spef $folder/${design}_$corner.spef

    # Leave the source latency out of the model
    set_clock_latency -source 0 [all_clocks]

    write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib
    puts "abstract_views: ${design}_$corner.lib written"
  }

  default {
    fail "unknown step $::env(VIEW_STEP)"
  }
}
