# ----------------------------------------------------------------------------
# flow.sdc  Functional mode with the test controls free, for repair
# ----------------------------------------------------------------------------
# Shift paths are timed at the functional period here, so hold repair covers
# them. Sign-off holds test_mode and scan_en by case analysis instead.
set ::test_controls_free 1
source [file join [file dirname [info script]] func.sdc]

# clk_core stops at the clock mux, whose output carries pclk_mux alone, so
# the shift-mode paths between clk_core and the APB registers are not timed
# here; cts.tcl balances the APB registers' test clock against clk_core
# instead, and sign-off's scan_shift mode times them. A second generated clock
# on the mux output was tried: with both corners loaded it took the slow
# latency up to the mux at the fast corner too, and hold repair then put
# 2.7 ns of bogus delay on the crossings, which broke setup by 3.9 ns.
set test_clocks [get_clocks clk_core]

# The APB pins are not driven in test mode, so their paths to and from the
# registers in test clocking are not timed.
set_false_path -from $apb_inputs -to $test_clocks
# The APB outputs likewise.
set_false_path -from $test_clocks -to $apb_outputs

# test_mode and scan_en change only between shift and capture, on the 50 ns
# shift clock, and scan_shift.sdc times them there with 20 ns outside. Here
# they get the rest of that period, whichever clock they reach.
set_max_delay 30.0 -from $test_controls

# The global-route stage repairs hold at the clk_core data inputs to
# port_hold_margin more than sign-off needs (flow/margins.tcl), because the
# ECO would otherwise lay a hold cell there that no stage before it times.
# That stage sets ::port_hold_stage before it reads this file.
if {[info exists ::port_hold_stage]} {
    set_input_delay {*}$core_clock -min [expr {-$::port_hold_margin}] $sample_inputs
    set_input_delay {*}$core_clock -min [expr {-$::port_hold_margin}] $stream_inputs
}
