# Placed netlist with scan

read_db $::env(LAYOUT_ODB)
write_verilog $::env(PLACED_NETLIST)
puts "write_placed_netlist: $::env(LAYOUT_ODB) written to $::env(PLACED_NETLIST)"
