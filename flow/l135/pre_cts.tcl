# Input diodes and clock trunk of the 135 MHz level

# Every signal input but the two clocks gets its diode here (flow/l135/port_diodes.tcl). The
# clock inputs get theirs after the tree is built (flow/l135/post_cts.tcl), since the trunk
# script and the tree builder would take a diode on a clock net for a sink. The trunk script
# then legalizes the diodes with the rest.
source $::env(LEVEL_DIR)/port_diodes.tcl
set clock_ports {clk_core clk_video}
add_port_diodes [lmap name [input_ports] {if {$name in $clock_ports} continue; set name}]

source $::env(BASE_FLOW_DIR)/clock_trunk.tcl
