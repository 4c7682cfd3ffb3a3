# ----------------------------------------------------------------------------
# legalize.tcl  Legal placement after the scan chains
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_connect
detailed_placement
check_placement -verbose
write_db $::env(ODB_OUT)
