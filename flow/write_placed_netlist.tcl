# Placed netlist with scan

read_db $::env(LAYOUT_ODB)

# Leave out bond pads, corners and I/O fillers, which carry no logic
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match bondpad_* $name] || [string match sg13g2_Corner $name] || [string match sg13g2_Filler* $name]} {
      lappend physical_only $name
    }
  }
}
write_verilog -remove_cells $physical_only $::env(PLACED_NETLIST)
puts "write_placed_netlist: $::env(LAYOUT_ODB) written to $::env(PLACED_NETLIST) without [llength $physical_only] physical-only cells"
