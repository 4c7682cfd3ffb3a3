# ----------------------------------------------------------------------------
# check_endpoint_slack.tcl  Setup slack at every endpoint, one stage
# ----------------------------------------------------------------------------
# Run as: openroad -exit scripts/check_endpoint_slack.tcl with ODB_IN, SDC
# (constraints/func.sdc), STAGE (place, cts, grt or final), OUT (a TSV) and,
# for final, SPEF_MAX and SPEF_MIN, which the OpenRCX extraction writes.
# Feeds check_rc_fit.py, check_margins.py and check_clock_skew.tcl.
set stage $::env(STAGE)
if {$stage ni {place cts grt final}} { error "check_endpoint_slack: unknown STAGE $stage" }

# Port budgets follow the tree from the clock tree on, as in sign-off.
set ::clock_tree_built [expr {$stage ne "place"}]
source flow/scripts/load.tcl
source scripts/annotation.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Parasitics and clocks by stage
# ----------------------------------------------------------------------------
switch $stage {
    place {
        estimate_parasitics -placement
    }
    cts {
        estimate_parasitics -placement
        set_propagated_clock [all_clocks]
    }
    grt {
        # The routes are rebuilt from the guides that write_db kept.
        estimate_parasitics -global_routing
        set_propagated_clock [all_clocks]
    }
    final {
        # The kit's OpenRCX rules, max for the slow corner and min for the
        # fast one, as sign-off takes them.
        set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
        define_process_corner -ext_model_index 0 X
        foreach bound {max min} spef [list $::env(SPEF_MAX) $::env(SPEF_MIN)] {
            extract_parasitics -ext_model_file $rules.$bound.calibre
            write_spef $spef
        }
        read_spef -corner slow $::env(SPEF_MAX)
        read_spef -corner fast $::env(SPEF_MIN)
        set_propagated_clock [all_clocks]

        check_annotation check_endpoint_slack
    }
}

# ----------------------------------------------------------------------------
# Worst setup path to each endpoint at ss
# ----------------------------------------------------------------------------
set worst {}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e9}]
    if {[dict exists $worst $pin] && [lindex [dict get $worst $pin] 0] <= $slack} continue
    set start [get_property $end startpoint]
    set arrival [expr {[$end data_arrival_time] * 1e9}]
    set latency [expr {[$end source_clk_latency] * 1e9}]
    dict set worst $pin [list $slack $arrival $latency [expr {$start eq "NULL" ? "-" : [get_full_name $start]}]]
}
if {[dict size $worst] < 1000} {
    error "check_endpoint_slack: only [dict size $worst] endpoints timed on $::env(ODB_IN)"
}

# ----------------------------------------------------------------------------
# Wire capacitance of every net, by corner
# ----------------------------------------------------------------------------
set nets [get_nets *]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set wire($corner) 0.0
    foreach net $nets { set wire($corner) [expr {$wire($corner) + [$net wire_capacitance $scene max]}] }
}

set least 1e9
set out [open $::env(OUT) w]
puts $out "# $stage $::env(ODB_IN)"
puts $out [format "# wire_capacitance_pf slow %.3f fast %.3f" [expr {$wire(slow) * 1e12}] [expr {$wire(fast) * 1e12}]]
puts $out [join {endpoint slack_ns arrival_ns launch_latency_ns startpoint} \t]
dict for {pin values} $worst {
    lassign $values slack arrival latency start
    set least [expr {min($least, $slack)}]
    puts $out [format "%s\t%.4f\t%.4f\t%.4f\t%s" $pin $slack $arrival $latency $start]
}
close $out
puts "endpoint_slack: [dict size $worst] endpoints of $stage, worst [format %.3f $least] ns at ss"
