# ----------------------------------------------------------------------------
# settings.tcl  Flow settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set site                 unithd
set corner_slow          ss_100C_1v60
set corner_fast          ff_n40C_1v95
set threads              8      ;# FLOW_THREADS overrides, for side runs only
if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }
set sram_masters         {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Prefix adders on the ACS recursion and the LLR path sums, ripple carries
# elsewhere.
set synth_prefix_modules {acs acs_candidate state_metric_unit llr_unit}
# Modules mapped for delay by the classic mapper.
set synth_speed_modules  {acs state_metric_unit llr_unit}
# Modules whose registers stay plain flops with the enable in the logic.
set synth_plain_flop_modules {state_metric_unit}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is held at the one that 46% utilization (cells, taps and macros
# over the core) gave at RTL freeze, a 4:1 slot; the floorplan reports the
# utilization that the netlist now gives in it.
set die_size             {4881.52 1237.60}   ;# um
set utilization          0.46   ;# target, cells, taps and macros over the core
set die_margin           10.0   ;# core to die edge, pins only
set macro_edge_distance  30.0   ;# macro to the long core edge
set macro_side_halo      30.0   ;# keep-out west and east of each macro
set macro_row_halo       10.0   ;# rows cut above and below each macro, for pin access
set sram_grid            {6.9 0.8}  ;# macro top edge on pitch plus offset
set tap_distance         14.0
set pin_layer_west_east  met3
set pin_pitch            2.72
# Units that size each logic region: region, name patterns
set region_units {
    front_end     u_front_end.*
    decoder_core  u_engine0.*,u_engine1.*,u_decoder.*,u_estimator.*
    output_apb    u_output.*,u_regs.*,u_apb*
}
set front_end_min_width  600.0
set output_min_width     500.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width           0.48
set strap_met4_width     1.6
set strap_met4_pitch     56.0
set strap_met5_width     3.2
set strap_met5_pitch     54.4

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------
set signal_layers        {met1 met4}
set clock_layers         {met3 met4}
set place_density        0.50
# Global placement only: unit, name pattern, region
set gpl_fences {
    front_end  u_front_end.*  west
    engine0    u_engine0.*    decoder_north
    engine1    u_engine1.*    decoder_south
    decoder    u_decoder.*    decoder_middle
    estimator  u_estimator.*  symbol_b_channel
    output     u_output.*,u_regs.*,u_apb*  east
}
set fence_middle_strip   240.0  ;# um between the engine fences
set fence_min_piece      40.0   ;# um, narrower pieces of a fence are dropped
set gpl_max_phi_coef     1.03   ;# the default 1.05 diverges with the fences (GPL-0307)
set register_upsizes     {*/sky130_fd_sc_hd__*df*_2 */sky130_fd_sc_hd__*df*_4 */sky130_fd_sc_hd__*dl*_2
                          */sky130_fd_sc_hd__*dl*_4 */sky130_fd_sc_hd__*dl*_8}
set place_timing_driven  0      ;# 1 repairs inside global placement, too slow at size
set fanout_tree_threshold 32   ;# loads above which a net gets its own tree
set fanout_tree_group    24
set fanout_tree_buffer   sky130_fd_sc_hd__buf_8
set max_slew_margin      10     ;# percent, repair_design
set port_buffer          sky130_fd_sc_hd__buf_4   ;# at every data port, placement stage
set max_cap_margin       10     ;# percent, repair_design

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_root_buffer      sky130_fd_sc_hd__clkbuf_16   ;# and at the clk_core pin
set cts_tap_pitch        600    ;# um, width of a column of free registers under one tap
set cts_root_repeat      700    ;# um, between trunk repeaters from the clk_core pin
set cts_gates            {u_engine_gate.u_icg}   ;# clock gates whose trees are balanced with the taps'
set cts_gate_tolerance   0.15   ;# ns, between a root's mean and the latest root's
set cts_root_rounds      8
set cts_branch_tolerance 0.10   ;# ns, a branch against its latest sibling
set cts_leaf_tolerance   0.15   ;# ns, leaf mean against the reference arrival
set cts_leaf_quantile    0.75   ;# the reference: this quantile of all sinks' arrivals at ss
set cts_leaf_rounds      3
set cts_leaf_reach       150    ;# um, a leaf driver further from its registers' centre moves there
set cts_leaf_span        300    ;# um, width plus height: a leaf net whose sinks span more is split among siblings
set cts_tap_reach        1500   ;# um, from the clock mux to its test-clock tap
set cts_test_clock_lead  0.2    ;# ns, APB registers' test clock ahead of the clk_core mean
set cts_port_delay_cell  sky130_fd_sc_hd__clkbuf_2   ;# delays early port registers' clocks
set cts_port_tolerance   0.25   ;# ns, port register against the mean arrival
set cts_port_rounds      4

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set grt_adjustments      {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set grt_passes           50     ;# overflow passes before the stage fails
set grt_map_bin          200    ;# um, congestion map
set antenna_diode        sky130_fd_sc_hd__diode_2
set antenna_iterations   5
set antenna_ratio_margin 10     ;# percent below the LEF ratio

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_end_iteration  30
