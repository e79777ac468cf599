# Parasitics of the views

proc fail {message} {
  puts "view_parasitics: ERROR $message"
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

# Read the routed layout
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
set design [[ord::get_db_block] getName]
set folder $::env(VIEW_DIR)

# Take the cut resistances from the technology LEF
# Sign-off sets each cut layer's resistance from the LEF's RESISTANCE line before it extracts.
set layer ""
set type ""
set cuts 0
foreach line [split [read_text [lindex $::env(VIEW_LEFS) 0]] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set type ""
  } elseif {[regexp {^\s*TYPE\s+(\w+)} $line -> word]} {
    set type $word
  } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
    set cut [[ord::get_db_tech] findLayer $layer]
    puts "view_parasitics: $layer [$cut getResistance] ohm read, $ohms in the LEF's table"
    $cut setResistance $ohms
    incr cuts
  } elseif {[regexp {^\s*END\s+} $line]} {
    set type ""
  }
}
if {$cuts < 7} {
  fail "only $cuts cut resistances found in [lindex $::env(VIEW_LEFS) 0]"
}

# Extract the parasitics
# The same extraction as sign-off's, so that the views time the block as sign-off does.
define_process_corner -ext_model_index 0 nominal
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
  puts "view_parasitics: ${design}_$corner.spef written, capacitance times $scale"
}
