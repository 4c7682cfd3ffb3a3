# ----------------------------------------------------------------------------
# reports.tcl  Placement timing at ss_100C_1v60 by path group
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
set out $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------
set acs_registers {}
foreach register [all_registers -cells] {
    if {[string match *u_engine?.u_*_acs* [string map {\\ {}} [get_full_name $register]]]} {
        lappend acs_registers $register
    }
}
set srams {}
foreach cell [get_cells *] {
    if {[string match sky130_sram_* [get_property $cell ref_name]]} { lappend srams $cell }
}

group_path -name acs_loop  -from $acs_registers -to $acs_registers
group_path -name sram_read -from $srams
group_path -name port_in   -from [all_inputs]
group_path -name port_out  -to [all_outputs]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 3 > $out/place_wns.rpt
report_tns -max -digits 3 >> $out/place_wns.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -format end -digits 3 > $out/place_groups.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 3 > $out/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_electrical.rpt
report_design_area > $out/place_area.rpt
