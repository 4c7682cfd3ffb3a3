# ----------------------------------------------------------------------------
# place.tcl  Electrical and timing repair, detailed placement
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Registers keep their size until the clock tree exists. Resizing one changes
# a pin on an ideal clock net of up to 15,000 sinks, which the repair then
# estimates and times again for every change; repair_design stalled for over
# 26 minutes that way and finishes in 2 with the sizes held.
set_dont_use [get_lib_cells $register_upsizes]

# Every data port meets one buffer of its own, so that its pin sees one known
# load or driver; run 010 left 71 ports straight on logic. Clock ports are
# skipped by the command, and the clk_core pin gets its root buffer in cts.tcl.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair against the placement margin
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_repair_place
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_db $::env(ODB_OUT)
