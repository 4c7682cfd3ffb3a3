# ----------------------------------------------------------------------------
# views_liberty.tcl  Timing model of the block at one corner
# ----------------------------------------------------------------------------
# With several corners loaded the fast model gets the slow corner's delays, so
# each session loads exactly one corner's Liberty and that corner's SPEF.
source flow/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
set corner $::env(CORNER)

# ----------------------------------------------------------------------------
# Libraries, design, parasitics
# ----------------------------------------------------------------------------
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
# The SRAMs have a typical view only, read at every corner as the flow does.
foreach master $sram_masters {
    read_liberty $::env(KIT_DIR)/$master.lib
}
read_db $::env(ODB_IN)
read_spef $::env(SPEF)
source scripts/annotation.tcl
check_annotation views_liberty

# ----------------------------------------------------------------------------
# Constraints and model
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -group_path_count 1 -format end -digits 3
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(LIB_OUT)
puts "views_liberty: $::env(LIB_OUT) at $corner from $::env(SPEF)"
