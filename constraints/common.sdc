# ----------------------------------------------------------------------------
# common.sdc  Boundary, derates and resets of every mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------
set sample_inputs   [get_ports {smp_valid smp_i* smp_q*}]
set stream_inputs   [get_ports {dec_ready}]
set stream_outputs  [get_ports {dec_valid dec_data* dec_last dec_status* sts_code_lock sts_carrier_lock}]
set apb_inputs      [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs     [get_ports {prdata* pready pslverr}]
set scan_inputs     [get_ports {scan_in*}]
set scan_outputs    [get_ports {scan_out*}]
set test_controls   [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Drivers, loads and limits
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n is asserted asynchronously and released through a synchronizer, so
# only its delay to the reset pins is bounded, to less than a core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10.0
# Release is resynchronized, so the raw port has no hold relation.
set_false_path -hold -from [get_ports rst_n]

# presetn is treated like rst_n, in the pclk domain and in the core end of
# the handshake.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 10.0
# Release is resynchronized, so the raw port has no hold relation.
set_false_path -hold -from [get_ports presetn]
