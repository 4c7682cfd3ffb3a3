# ----------------------------------------------------------------------------
# views_netlist.tcl  DEF and gate netlists of the final database
# ----------------------------------------------------------------------------
set_thread_count $::env(VIEWS_THREADS)
set views $::env(VIEWS)
set top   $::env(TOP)
read_db $::env(ODB_IN)

write_def $views/$top.def
write_verilog $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_pwr.v
puts "views_netlist: $top.def, $top.v, ${top}_pwr.v in $views"
