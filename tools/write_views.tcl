# Placed views
read_db $::env(VIEWS_ODB)
write_def $::env(VIEWS_DEF)
write_verilog $::env(VIEWS_NETLIST)
