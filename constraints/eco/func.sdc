# ECO revision, functional mode

# Base constraints
source [file join [file dirname [file normalize [info script]]] .. func.sdc]

# Vehicle-motion interface at 55% of the core period
# The chip's revised floorplan gives the vehicle-bus controller's wires less of the cycle,
# so the block takes 55% of it. These lines replace the base's 45% delays.
set_input_delay {*}$core_outside -max [expr {0.55 * $core_period}] $vm_inputs
set_output_delay {*}$core_outside -max [expr {0.55 * $core_period}] [get_ports vm_ready]

# Fault and status outputs at 50% of the core period
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $verdict_outputs
