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
proc wire_totals {nets} {
    set totals {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set sum 0.0
        foreach net $nets { set sum [expr {$sum + [$net wire_capacitance $scene max]}] }
        dict set totals $corner $sum
    }
    return $totals
}
foreach {corner sum} [wire_totals $nets] { set wire($corner) $sum }

# ----------------------------------------------------------------------------
# The estimate's capacitance on each layer, global route only
# ----------------------------------------------------------------------------
# The estimate is linear in the table's capacitance, so a layer's share is the
# total with that layer's capacitance doubled less the total. A capacitance
# of zero is not taken as such: the estimate falls back to another value, and
# shares found that way added up to 55% of the total on run 025's global
# route. The share includes the wire that the estimate lays from each pin to
# its gcell's centre, which the guides do not show. Each row also gives the
# table's capacitance that was in force, so that the RC check can rescale the
# shares to another table. The table is put back after each layer.
set layer_rows {}
if {$stage eq "grt"} {
    set table {}
    set file [open flow/rc/layer_rc.tcl]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set_layer_rc -corner (\w+) -layer (\w+)\s+-resistance (\S+) -capacitance (\S+)} $line -> corner layer r c]} {
            dict set table $layer $corner [list $r $c]
        }
    }
    close $file
    foreach layer {li1 met1 met2 met3 met4} {
        foreach corner {slow fast} {
            if {![dict exists $table $layer $corner]} { error "check_endpoint_slack: flow/rc/layer_rc.tcl has no $corner row for $layer" }
            lassign [dict get $table $layer $corner] r c
            set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {2.0 * $c}]
        }
        estimate_parasitics -global_routing
        set doubled [wire_totals $nets]
        set row [list $layer]
        foreach corner {slow fast} {
            lassign [dict get $table $layer $corner] r c
            set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance $c
            lappend row $corner [format %.3f [expr {([dict get $doubled $corner] - $wire($corner)) * 1e12}]] [format %.4e $c]
        }
        lappend layer_rows $row
    }
    estimate_parasitics -global_routing
    foreach {corner sum} [wire_totals $nets] {
        if {abs($sum - $wire($corner)) > 1e-6 * $wire($corner)} {
            error "check_endpoint_slack: the $corner total did not come back after the layer shares"
        }
    }
}

set least 1e9
set out [open $::env(OUT) w]
puts $out "# $stage $::env(ODB_IN)"
puts $out [format "# wire_capacitance_pf slow %.3f fast %.3f" [expr {$wire(slow) * 1e12}] [expr {$wire(fast) * 1e12}]]
foreach row $layer_rows { puts $out "# layer_capacitance_pf [join $row]" }
puts $out [join {endpoint slack_ns arrival_ns launch_latency_ns startpoint} \t]
dict for {pin values} $worst {
    lassign $values slack arrival latency start
    set least [expr {min($least, $slack)}]
    puts $out [format "%s\t%.4f\t%.4f\t%.4f\t%s" $pin $slack $arrival $latency $start]
}
close $out
puts "endpoint_slack: [dict size $worst] endpoints of $stage, worst [format %.3f $least] ns at ss"
