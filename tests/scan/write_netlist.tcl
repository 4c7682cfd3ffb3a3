# ----------------------------------------------------------------------------
# write_netlist.tcl  Gate netlist of a placed database for simulation
# ----------------------------------------------------------------------------
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Physical-only masters
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {__(tap|fill|decap|diode)} $name]} {
      lappend physical $name
    }
  }
}

# The fanout trees name each buffer after the net it drives, which Verilog
# forbids in one scope. Such instances get a suffix in this copy only.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "write_netlist: $renamed instances renamed away from their output nets"

write_verilog -remove_cells $physical $::env(NETLIST)
