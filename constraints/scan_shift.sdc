# ----------------------------------------------------------------------------
# scan_shift.sdc  Scan shift mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 50.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.37 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test clocking: the clock mux passes clk_core to the APB domain, the reset
# synchronizers pass their port and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# pclk reaches only the clock multiplexer, which passes clk_core here, and is
# not driven in test.
set_case_analysis 0 [get_ports pclk]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# The resets are bounded by set_max_delay in common.sdc. A zero input delay
# only keeps check_setup from reporting them as missing one. It stands at the
# clock's source, because at the mean arrival the tree's latency was added to
# the reset's 10 ns bound.
set_input_delay  -clock clk_core 0.0 [get_ports {rst_n presetn}]

set_input_delay  {*}$core_clock -max 20.0 $scan_inputs
set_input_delay  {*}$core_clock -min 0.0  $scan_inputs
set_output_delay {*}$core_clock -max 20.0 $scan_outputs
set_output_delay {*}$core_clock -min 0.0  $scan_outputs

# Functional pins still reach register inputs, so they get the same budget.
set functional_inputs  [concat $sample_inputs $stream_inputs $apb_inputs]
set functional_outputs [concat $stream_outputs $apb_outputs]
set_input_delay  {*}$core_clock -max 20.0 $functional_inputs
set_input_delay  {*}$core_clock -min 0.0  $functional_inputs
set_output_delay {*}$core_clock -max 20.0 $functional_outputs
set_output_delay {*}$core_clock -min 0.0  $functional_outputs
