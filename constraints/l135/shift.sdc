# 135 MHz speed grade, scan shift mode

# Scan shift runs at 25 MHz in every level, and every port keeps 40% of the shift period, so
# the level takes the base's shift constraints as they are.
source [file join [file dirname [file normalize [info script]]] .. shift.sdc]
