# ----------------------------------------------------------------------------
# place.tcl  Electrical and timing repair, detailed placement
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair against the placement margin
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_place
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_db $::env(ODB_OUT)
