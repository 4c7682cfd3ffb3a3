# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed block with extracted parasitics
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/stage_procs.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set report_dir $::env(REPORT_DIR)
set_thread_count 12

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so it runs in a
# session of its own (ECO_EXTRACT=1) and this one reads its SPEF.
if {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT)} {
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $::env(BUILD_DIR)/eco_$corner.spef
    }
    exit
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/eco_$corner.spef
}
timing_summary $report_dir/eco_timing_before.rpt
set setup_failing [sta::endpoint_violation_count max]
set hold_failing  [sta::endpoint_violation_count min]
set electrical    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $setup_failing setup and $hold_failing hold endpoints fail, $electrical slew or load pins over"

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
# Only nets whose pins changed lose their wires, so the router redoes those
# and leaves the rest of the block as it was.
proc pin_map {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

if {$setup_failing == 0 && $hold_failing == 0 && $electrical == 0} {
    puts "eco: nothing to repair"
    file copy -force $::env(ODB_IN) $::env(ODB_OUT)
    exit
}

set before [pin_map]
global_route -start_incremental
# Run 010's routed block had four pins over their load limit, which no later
# stage mends.
if {$electrical > 0} {
    repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin
}
if {$setup_failing > 0} {
    repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

set block [ord::get_db_block]
set changed 0
dict for {name members} [pin_map] {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
}
puts "eco: $changed nets rerouted"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
write_db $::env(ODB_OUT)
