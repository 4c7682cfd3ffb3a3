# ----------------------------------------------------------------------------
# finish.tcl  Final database, DEF, extraction and timing
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/stage_procs.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set report_dir $::env(REPORT_DIR)
set build_dir  $::env(BUILD_DIR)

# ----------------------------------------------------------------------------
# Fill, supplies, views
# ----------------------------------------------------------------------------
# Fill goes in after detailed route, so that antenna diodes still found room.
# The decap cells of the list are left out, because added over routed wires
# they can break spacing to them.
filler_placement [lsearch -all -inline [cell_list flow/cells/fill.txt] *__fill_*]
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the views are written first.
write_db  $::env(ODB_OUT)
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------------
# Extraction, one rule set a corner
# ----------------------------------------------------------------------------
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final_$corner.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
timing_summary $report_dir/final_timing.rpt
clock_summary $report_dir/final_clocks.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 3 > $report_dir/final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $report_dir/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
