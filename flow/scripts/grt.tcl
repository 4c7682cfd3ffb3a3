# ----------------------------------------------------------------------------
# grt.tcl  Global route, timing and antenna repair
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
# flow.sdc then gives the clk_core data inputs port_hold_margin of extra hold
# (flow/margins.tcl), for the hold repair below and this stage's reports.
set ::port_hold_stage 1
source flow/scripts/load.tcl
source flow/scripts/stage_procs.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set report_dir $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The adjustments are set here and not before placement, because the placer
# reads them too and inflates the cells.
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# A first pass through the whole flow may go on with overflow
# (GRT_ALLOW_OVERFLOW=1) after ten passes. The overflow is reported, and the
# detailed route shows what it cannot mend.
set allow_overflow [expr {[info exists ::env(GRT_ALLOW_OVERFLOW)] && $::env(GRT_ALLOW_OVERFLOW)}]
set congestion_options [expr {$allow_overflow ? "-congestion_iterations 10 -allow_congestion" \
                                                : "-congestion_iterations $grt_passes"}]
set failed [catch {
    global_route {*}$congestion_options \
        -congestion_report_file $report_dir/grt_congestion.rpt -verbose
} message]
congestion_map $report_dir/grt_congestion.rpt $report_dir/grt_congestion_map.rpt $grt_map_bin
if {$failed} { error $message }

# ----------------------------------------------------------------------------
# Timing repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
timing_summary $report_dir/grt_timing_before_repair.rpt

# A first pass with overflow skips the repairs. On the overflowing route of
# run 006 repair_design had not finished its first pass after 20 minutes, and
# its parasitics would not be those of the final wires anyway.
if {!$allow_overflow} {
    global_route -start_incremental
    repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin
    # Buffer removal stalls with the tree in place, as in cts.tcl.
    repair_timing -setup -setup_margin $setup_repair_grt -skip_buffer_removal

    # The root, leaf and port-register delays below move clock arrivals after
    # this repair, by up to 0.04 ns of hold at the inputs in run 029. A second
    # hold repair after them stopped with EST-0104 (inconsistent parasitics
    # state) in every form tried: inside or outside an incremental route,
    # after a new estimate, and after a whole new global route. The clk_core
    # data inputs' extra hold (port_hold_margin) covers that movement.
    repair_hold

    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt

    # The clock arrivals differ between placement and global-route parasitics
    # (run 011: mean 4.94 against 6.79 ns), so the port registers are balanced
    # again here, in one round. The early ones are found outside the
    # incremental route: estimated inside it, after the buffers were made,
    # repair_design stopped with EST-0104 (inconsistent parasitics state).
    # The routed trunk came out slower than its estimate, more so towards the
    # east, so the roots are balanced again on the routed clock wires, and
    # the early leaves trimmed in one round, before the port registers are
    # balanced against the new mean. The roots' delay cells are made outside
    # the incremental route, as the port buffers are, and routed with them.
    set early [lindex [root_plan global_routing grt] 0]
    if {[dict size $early]} {
        global_route -start_incremental
        apply_root_plan $early grt
        detailed_placement
        global_route -end_incremental
    }
    set plan [leaf_trim_plan global_routing $cts_leaf_tolerance]
    if {[dict size [lindex $plan 0]]} {
        global_route -start_incremental
        apply_leaf_trim [list [lindex $plan 0] {}] grt
        detailed_placement
        global_route -end_incremental
    }

    estimate_parasitics -global_routing
    set early [early_port_registers [port_register_clock_pins] global_routing "after repair"]
    if {[dict size $early]} {
        global_route -start_incremental
        insert_port_buffers $early grt
        detailed_placement
        global_route -end_incremental
    }
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# A first pass with overflow skips the antenna repair too: each of its
# iterations reroutes the overflowing block, and on run 007 the first one had
# not finished after 40 minutes. The routed block's antenna check shows them.
if {!$allow_overflow} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin

}
check_antennas -report_file $report_dir/grt_antennas.rpt
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------
write_db $::env(ODB_OUT)

estimate_parasitics -global_routing
timing_summary $report_dir/grt_timing.rpt
clock_summary $report_dir/grt_clocks.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 3 > $report_dir/grt_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $report_dir/grt_paths.rpt
