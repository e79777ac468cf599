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

proc union_area {rects} {
  set edges {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    lappend edges $x1 $x2
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$top eq "" || $y1 >= $top} {
        incr covered [expr {$y2 - $y1}]
        set top $y2
      } elseif {$y2 > $top} {
        incr covered [expr {$y2 - $top}]
        set top $y2
      }
    }
    incr area [expr {$covered * ($right - $left)}]
  }
  return $area
}

proc find_root {parents index} {
  upvar $parents parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

proc largest_entry {entries} {
  set largest 0.0
  foreach entry $entries {
    set largest [expr {max($largest, [lindex $entry 0])}]
  }
  return $largest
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

    # Count the antenna figures of each signal pin
    # A pin carries the metal of its whole net by layer and the cuts by cut layer, each merged
    # on its layer: wires, vias, the pin itself and the pins of the cells on the net. The gate
    # area of the cells' inputs and the diffusion of drivers and diodes are given from the
    # layer at which the net first joins them to the pin, and again at each layer where more
    # are joined, as the kit's SRAM abstracts give them. Side areas are left out, since the
    # kit's rules have no side-area ratio.
    set tech [ord::get_db_tech]
    set micron [$block getDbUnitsPerMicron]
    set routing {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        lappend routing $layer
      }
    }
    set figures [dict create]
    set table [open $::env(VIEW_WORK)/antenna.tsv w]
    puts $table "pin\tdirection\tfigure\tlayer\tvalue"
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$bterm getName]

      # Gather the net's shapes
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
        }
      }
      set net [$bterm getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set shape [odb::dbShape]
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
              lappend shapes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] wire]
            }
          } else {
            set rect [$shape getBox]
            lappend shapes [list [$shape getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] wire]
          }
        }
      }
      foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[[$mterm getMaster] isBlock]} {
          fail "$pin reaches the macro pin [[$iterm getInst] getName]/[$mterm getName], whose own figures are not counted"
        }
        set transform [[$iterm getInst] getTransform]
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set rect [$box getBox]
            $transform apply $rect
            lappend shapes [list [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $iterm]
          }
        }
      }

      # Merge the metal and the cuts of each layer
      set metal {}
      set cuts {}
      foreach layer [$tech getLayers] {
        set rects {}
        foreach shape $shapes {
          if {[lindex $shape 0] eq $layer} {
            lappend rects [lrange $shape 1 4]
          }
        }
        if {![llength $rects]} {
          continue
        }
        set area [format %.6f [expr {[union_area $rects] / double($micron * $micron)}]]
        set name [$layer getName]
        switch [$layer getType] {
          ROUTING {
            lappend metal "    ANTENNAPARTIALMETALAREA $area LAYER $name ;"
            puts $table "$pin\t[$bterm getIoType]\tmetal\t$name\t$area"
          }
          CUT {
            lappend cuts "    ANTENNAPARTIALCUTAREA $area LAYER $name ;"
            puts $table "$pin\t[$bterm getIoType]\tcut\t$name\t$area"
          }
          default {
            fail "$pin has a shape on [$layer getName]"
          }
        }
      }

      # Join the shapes layer by layer, from Metal1 up
      set shapes [lsort -integer -index 0 [lmap shape $shapes {
        lset shape 0 [list [[lindex $shape 0] getNumber] [lindex $shape 0]]
        list {*}[lindex $shape 0] {*}[lrange $shape 1 end]
      }]]
      array unset parent
      set added 0
      set pin_number [tcl::mathfunc::min {*}[lmap shape $shapes {
        if {[lindex $shape 6] ne "pin"} continue
        lindex $shape 0
      }]]
      set gates {}
      set diffusions {}
      set last_gate 0.0
      set last_diffusion 0.0
      foreach layer $routing {
        set top [$layer getNumber]
        while {$added < [llength $shapes] && [lindex $shapes $added 0] <= $top} {
          set parent($added) $added
          lassign [lindex $shapes $added] number this x1 y1 x2 y2 owner
          for {set other 0} {$other < $added} {incr other} {
            lassign [lindex $shapes $other] other_number that u1 v1 u2 v2 other_owner
            set width [expr {min($x2, $u2) - max($x1, $u1)}]
            set height [expr {min($y2, $v2) - max($y1, $v1)}]
            if {$this eq $that} {
              set joined [expr {$width >= 0 && $height >= 0 && ($width > 0 || $height > 0)}]
            } elseif {[$this getType] eq "CUT" && $that in [list [$this getLowerLayer] [$this getUpperLayer]]
                || [$that getType] eq "CUT" && $this in [list [$that getLowerLayer] [$that getUpperLayer]]} {
              set joined [expr {$width > 0 && $height > 0}]
            } else {
              set joined 0
            }
            if {$joined || ($owner eq "pin" && $other_owner eq "pin")} {
              set parent([find_root parent $added]) [find_root parent $other]
            }
          }
          incr added
        }
        if {$top < $pin_number} {
          continue
        }

        # Sum the gates and diffusion joined to the pin
        set roots {}
        for {set index 0} {$index < $added} {incr index} {
          if {[lindex $shapes $index 6] eq "pin"} {
            lappend roots [find_root parent $index]
          }
        }
        set joined {}
        for {set index 0} {$index < $added} {incr index} {
          set owner [lindex $shapes $index 6]
          if {$owner ni {pin wire} && [find_root parent $index] in $roots} {
            dict set joined $owner 1
          }
        }
        set gate 0.0
        set diffusion 0.0
        foreach iterm [dict keys $joined] {
          set mterm [$iterm getMTerm]
          if {[$mterm hasDefaultAntennaModel]} {
            set gate [expr {$gate + [largest_entry [[$mterm getDefaultAntennaModel] getGateArea]]}]
          }
          set diffusion [expr {$diffusion + [largest_entry [$mterm getDiffArea]]}]
        }
        set name [$layer getName]
        if {$gate > $last_gate + 1e-9} {
          lappend gates "    ANTENNAGATEAREA [format %.6f $gate] LAYER $name ;"
          puts $table "$pin\t[$bterm getIoType]\tgate\t$name\t[format %.6f $gate]"
          set last_gate $gate
        }
        if {$diffusion > $last_diffusion + 1e-9} {
          lappend diffusions "    ANTENNADIFFAREA [format %.6f $diffusion] LAYER $name ;"
          puts $table "$pin\t[$bterm getIoType]\tdiffusion\t$name\t[format %.6f $diffusion]"
          set last_diffusion $diffusion
        }
      }

      # Check that every cell on the net was reached
      set total_gate 0.0
      set total_diffusion 0.0
      foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm hasDefaultAntennaModel]} {
          set total_gate [expr {$total_gate + [largest_entry [[$mterm getDefaultAntennaModel] getGateArea]]}]
        }
        set total_diffusion [expr {$total_diffusion + [largest_entry [$mterm getDiffArea]]}]
      }
      if {abs($total_gate - $last_gate) > 1e-9 || abs($total_diffusion - $last_diffusion) > 1e-9} {
        fail "$pin joins gate $last_gate and diffusion $last_diffusion of the net's $total_gate and $total_diffusion"
      }
      set lines [concat $metal $cuts $diffusions]
      if {[llength $gates]} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;" {*}$gates
      }
      dict set figures $pin $lines
    }
    close $table

    # Replace the writer's antenna lines of the signal pins
    set written 0
    set pin ""
    set lines {}
    foreach line [split [read_text $lef] \n] {
      if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set pin [expr {[dict exists $figures $name] ? $name : ""}]
      } elseif {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
        set pin ""
      }
      if {$pin ne "" && [regexp {^\s+ANTENNA} $line]} {
        continue
      }
      lappend lines $line
      if {$pin ne "" && [regexp {^    USE SIGNAL ;$} $line]} {
        lappend lines {*}[dict get $figures $pin]
        incr written
      }
    }
    if {$written != [dict size $figures]} {
      fail "antenna figures written on $written of [dict size $figures] signal pins"
    }
    write_text $lef [join $lines \n]
    set counts [dict create gate 0 diffusion 0]
    dict for {pin lines} $figures {
      foreach key {gate diffusion} pattern {ANTENNAGATEAREA ANTENNADIFFAREA} {
        if {[string match "*$pattern*" $lines]} {
          dict incr counts $key
        }
      }
    }
    puts "abstract_views: antenna figures on $written signal pins, [dict get $counts gate] with a gate area,\
      [dict get $counts diffusion] with a diffusion area"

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
