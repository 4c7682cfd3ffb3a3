# ----------------------------------------------------------------------------
# flow.sdc  Functional mode with the test controls free, for repair
# ----------------------------------------------------------------------------
# Shift paths are timed at the functional period here, so hold repair covers
# them. Sign-off holds test_mode and scan_en by case analysis instead.
set ::test_controls_free 1
source [file join [file dirname [info script]] func.sdc]

# With test_mode free, clk_core also reaches the APB registers through the
# clock mux. The APB pins are not driven in test mode, so their paths to and
# from those registers are not timed.
set_false_path -from $apb_inputs -to [get_clocks clk_core]
# The APB outputs likewise.
set_false_path -from [get_clocks clk_core] -to $apb_outputs

# test_mode and scan_en change only between shift and capture, on the 50 ns
# shift clock, and scan_shift.sdc times them there with 20 ns outside. Here
# they get the rest of that period, whichever clock they reach.
set_max_delay 30.0 -from $test_controls
