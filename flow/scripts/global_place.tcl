# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# conb_1 beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Nets wider than the fan-out tree threshold get their own trees after this
# stage. Repair inside the timing-driven passes would spend most of its time on
# them (over 20 minutes for 20,000 scan enables), so they are left alone here.
set wide_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > $fanout_tree_threshold + 1} {
        lappend wide_nets $net
        $net setDoNotTouch 1
    }
}

set timing_driven [expr {$place_timing_driven ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -max_phi_coef $gpl_max_phi_coef -density $place_density -pad_left 0 -pad_right 0

foreach net $wide_nets {
    $net setDoNotTouch 0
}

# Buffers from the timing-driven passes need their supplies.
global_connect
write_db $::env(ODB_OUT)
