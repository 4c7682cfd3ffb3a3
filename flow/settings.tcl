# ----------------------------------------------------------------------------
# settings.tcl  Flow settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set site                 unithd
set corner_slow          ss_100C_1v60
set corner_fast          ff_n40C_1v95
set threads              8
set sram_masters         {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Prefix adders only on the ACS recursion, ripple carries elsewhere.
set synth_prefix_modules {acs acs_candidate state_metric_unit}
# Modules mapped for delay by the classic mapper.
set synth_speed_modules  {acs state_metric_unit}
# Modules whose registers stay plain flops with the enable in the logic.
set synth_plain_flop_modules {state_metric_unit}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization          0.46   ;# cells, taps and macros over the core
set aspect_ratio         4.0    ;# core width over height
set die_margin           10.0   ;# core to die edge, pins only
set macro_edge_distance  30.0   ;# macro to the long core edge
set macro_side_halo      30.0   ;# keep-out west and east of each macro
set macro_row_halo       2.0    ;# rows cut above and below each macro
set sram_grid            {6.9 0.8}  ;# macro top edge on pitch plus offset
set tap_distance         14.0
set pin_layer_west_east  met3
set pin_pitch            2.72
set acs_density          0.60

# Hierarchical name patterns of each recursion's eight ACS units.
set acs_groups {
    engine0_alpha  *u_engine0.*u_alpha_acs*
    engine0_beta   *u_engine0.*u_beta_acs*
    engine1_alpha  *u_engine1.*u_alpha_acs*
    engine1_beta   *u_engine1.*u_beta_acs*
}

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
set place_density        0.62
set register_upsizes     {*/sky130_fd_sc_hd__*df*_2 */sky130_fd_sc_hd__*df*_4 */sky130_fd_sc_hd__*dl*_2
                          */sky130_fd_sc_hd__*dl*_4 */sky130_fd_sc_hd__*dl*_8}
set place_timing_driven  0      ;# 1 repairs inside global placement, too slow at size
set fanout_tree_threshold 32   ;# loads above which a net gets its own tree
set fanout_tree_group    24
set fanout_tree_buffer   sky130_fd_sc_hd__buf_8
set max_slew_margin      10     ;# percent, repair_design
set max_cap_margin       10     ;# percent, repair_design
