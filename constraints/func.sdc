# ----------------------------------------------------------------------------
# func.sdc  Functional mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 12.218
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.37 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

set apb_period 50.0
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 1.5  [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

# The APB registers are clocked through the clock multiplexer, which case
# analysis holds on pclk. Because the multiple-clock check ignores case
# analysis, pclk is restated at the multiplexer output so that clk_core is
# not counted there.
create_generated_clock -name pclk_mux -combinational -source [get_ports pclk] \
    [get_pins -of_objects [get_cells u_pclk_mux.u_mux] -filter "direction == output"]
set_clock_uncertainty -setup 1.5  [get_clocks pclk_mux]
set_clock_uncertainty -hold  0.05 [get_clocks pclk_mux]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The flow variant leaves both test controls free.
if {![info exists ::test_controls_free]} {
    # Functional clocking: the clock mux passes pclk to the APB domain and
    # the clock gates follow their enables.
    set_case_analysis 0 [get_ports test_mode]
    # Every scan flop takes its functional input.
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# The request and the held address and data go from pclk to clk_core. The
# request passes a two-flop synchronizer and the held registers are read only
# after it, so their delay is bounded below one core period.
set_max_delay -ignore_clock_latency -from [get_clocks {pclk pclk_mux}] -to [get_clocks clk_core] 10.0
# Synchronized and handshake-qualified, so there is no hold relation.
set_false_path -hold -from [get_clocks {pclk pclk_mux}] -to [get_clocks clk_core]

# The acknowledge and the read data go back the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {pclk pclk_mux}] 10.0
# Synchronized and handshake-qualified, so there is no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {pclk pclk_mux}]

# ----------------------------------------------------------------------------
# Configuration writes
# ----------------------------------------------------------------------------
# A register-file field takes reg_wdata at the end of the cycle after the
# strobe, under its registered write enable, and the core port holds reg_wdata
# from the strobe until its next access. The flow places the fields beside
# their loads, up to 4 mm from the port, so the data gets two cycles. The APB
# unit bench fails if reg_wdata changes in a cycle with a write enable high.
set config_write_data [get_cells u_apb_core.reg_wdata*]
set config_write_regs [get_pins -filter "full_name =~ u_regs.*" [all_registers -data_pins]]
set_multicycle_path 2 -setup -from $config_write_data -to $config_write_regs
# Hold stays at the launch edge.
set_multicycle_path 1 -hold -from $config_write_data -to $config_write_regs

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock  [at_mean_arrival pclk_mux]

set_input_delay  {*}$core_clock -max 4.9 $sample_inputs
set_input_delay  {*}$core_clock -min 0.0 $sample_inputs
set_input_delay  {*}$core_clock -max 5.5 $stream_inputs
set_input_delay  {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max 5.5 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

# The resets are bounded by set_max_delay in common.sdc. A zero input delay
# only keeps check_setup from reporting them as missing one. It stands at the
# clock's source, because at the mean arrival the tree's latency was added to
# the reset's 10 ns bound.
set_input_delay  -clock clk_core 0.0 [get_ports rst_n]
set_input_delay  -clock pclk     0.0 [get_ports presetn]

set_input_delay  {*}$apb_clock -max 27.5 $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0  $apb_inputs
set_output_delay {*}$apb_clock -max 27.5 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0  $apb_outputs

# Scan pins keep the shift budget's share of the period (20 of 50 ns).
set scan_budget [expr {0.4 * $core_period}]
set_input_delay  {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay  {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $scan_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_outputs

if {[info exists ::test_controls_free]} {
    set_input_delay {*}$core_clock -max $scan_budget $test_controls
    set_input_delay {*}$core_clock -min 0.0 $test_controls
}
