# ECO revision, scan shift mode

# The ECO's budgets belong to the functional mode. In shift every port keeps 40% of the
# shift period, as in the base.
source [file join [file dirname [file normalize [info script]]] .. shift.sdc]
