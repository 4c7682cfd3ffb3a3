# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, timing repair, detailed placement
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl
source flow/scripts/stage_procs.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set report_dir $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set clock_buffers {}
foreach cell [cell_list flow/cells/clock.txt] {
    if {[string match *clkbuf* $cell]} { lappend clock_buffers $cell }
}

# The SRAM clock pins are taken off their net for the build. On a tree of
# their own, one leaf net ran across two SRAMs and put a 0.49 ns slew on their
# pins at the slow corner.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach name {clk0 clk1} {
        set iterm [$inst findITerm $name]
        lappend sram_clock_pins $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
    -dont_use_dummy_load -apply_ndr none -repair_clock_nets
report_cts -out_file $report_dir/cts_tree.rpt

# Each SRAM clock pin joins the nearest leaf of its clock's register tree, so
# it is balanced with the registers that capture its read data.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} { lappend leaves $inst }
}
foreach {iterm clock_net} $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach inst $leaves {
        if {![string match clkbuf_leaf_*_$clock_net* [$inst getName]]} continue
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $shortest} {
            set nearest  $inst
            set shortest $distance
        }
    }
    $iterm connect [[$nearest findITerm X] getNet]
}

# The tree's root stands at the centre of its sinks, about 2 mm from the west
# pin, and the pin's buf_4 driver took 0.9 ns with a 1.15 ns slew into that
# wire. A root buffer at the pin drives it instead.
set dbu   [$block getDbUnitsPerMicron]
set pin   [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set x     [expr {[[$block getCoreArea] xMin] / double($dbu) + 5.0}]
set y     [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
set roots [[$block findNet clk_core] getITerms]
insert_buffer -buffer_cell $cts_root_buffer -net clk_core -location [list $x $y] \
    -buffer_name clkbuf_pin_clk_core -net_name clk_core_pin

# Run 010: the pin buffer drove the tree's two roots, 2.4 and 3.8 mm east,
# over one wire, with a slew of 3.41 ns at the far root at ss (limit 0.75).
# repair_clock_nets mends only the port's own net. Repeaters go in every
# cts_root_repeat um along the wire, each driving the roots beyond it. The
# tool appends a number to the names that it is given, so each new net is
# found from a root's pin.
proc pin_x {iterm} {
    lassign [$iterm getAvgXY] found x y
    expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set root_x $x
for {set index 0} {$index < 20} {incr index} {
    set far {}
    foreach iterm $roots {
        if {[pin_x $iterm] - $root_x > $cts_root_repeat} { lappend far $iterm }
    }
    if {![llength $far]} break
    set root_x [expr {$root_x + $cts_root_repeat}]
    set names {}
    foreach iterm $far { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    insert_buffer -buffer_cell $cts_root_buffer -net [[[lindex $far 0] getNet] getName] \
        -load_pins [get_pins $names] -location [list $root_x $y] \
        -buffer_name clkbuf_root_$index -net_name clk_core_root_$index
    puts "cts: root repeater $index at x [format %.0f $root_x] um for [llength $far] roots"
}

# ----------------------------------------------------------------------------
# Gated trees against the free one
# ----------------------------------------------------------------------------
# The tree builder balances a gated tree against the free one coarsely, and
# left the engines' tree up to 0.3 ns ahead at the slow corner. Its 15,000
# sinks set the mean arrival that the port budgets count from, so the free
# tree's port registers sat up to 0.45 ns after it. Buffers go in at the gate's
# output until the two means differ by less than cts_gate_tolerance.
proc tree_offset {early_net late_net} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set times {}
    foreach pin [all_registers -clock_pins] {
        set net [get_name [get_nets -of_objects $pin]]
        foreach tree [list $early_net $late_net] {
            if {![string match *_$tree $net] && $net ne $tree} continue
            set time [clock_arrival $pin slow]
            if {$time ne ""} { dict lappend times $tree $time }
        }
    }
    dict for {tree values} $times {
        dict set means $tree [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    expr {[dict get $means $late_net] - [dict get $means $early_net]}
}

set_propagated_clock [all_clocks]
foreach {name free_tree} $cts_gate_balance {
    set gate     [$block findInst $name]
    set output   [[$gate findITerm GCLK] getNet]
    set location [$gate getLocation]
    set x        [expr {[lindex $location 0] / double($dbu)}]
    set y        [expr {[lindex $location 1] / double($dbu)}]
    # With the root repeaters in place the gated tree can come out late
    # instead; the free tree's root then gets the buffers.
    set free_root [[[$block findNet $free_tree] getFirstOutput] getInst]
    for {set count 0} {$count < 6} {incr count} {
        set offset [tree_offset [$output getName] $free_tree]
        puts "cts: $name tree [format %.3f $offset] ns ahead of $free_tree"
        if {abs($offset) < $cts_gate_tolerance} break
        if {$offset > 0} {
            insert_buffer -buffer_cell $cts_root_buffer -net [$output getName] -location [list $x $y] \
                -buffer_name clkbuf_gate_${count}_[$output getName]
        } else {
            set input [$free_root findITerm A]
            lassign [$free_root getLocation] root_x root_y
            insert_buffer -buffer_cell $cts_root_buffer -net [[$input getNet] getName] \
                -load_pins [get_pins [$free_root getName]/A] \
                -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
                -buffer_name clkbuf_free_${count}_$free_tree -net_name ${free_tree}_free_$count
        }
    }
}

# ----------------------------------------------------------------------------
# Test clock of the APB registers
# ----------------------------------------------------------------------------
# In test mode the APB registers take clk_core through the clock mux. The
# tree builder hung the mux's test input on the top tree after its delay
# chain, so the APB registers were clocked 2.7 ns after the mean at ss, and
# scan_shift missed hold by 3.25 ns into them (run 010). The test input moves
# to the clock net within cts_tap_reach whose arrival, plus the mux and the
# APB tree (measured on pclk), meets the clk_core mean.
set mux_test  [[$block findInst u_pclk_mux.u_mux] findITerm A1]
set core_mean [mean_register_arrival clk_core placement]
set apb_mean  [mean_register_arrival pclk_mux placement]
set branch    [expr {$apb_mean - [clock_arrival [get_pins u_pclk_mux.u_mux/A0] slow pclk]}]
set target    [expr {$core_mean - $branch}]
lassign [$mux_test getAvgXY] found mux_x mux_y
set best ""
foreach inst [$block getInsts] {
    if {![string match *clkbuf* [[$inst getMaster] getName]]} continue
    # Buffers of the ungated trees only
    set name [$inst getName]
    if {![string match *clk_core* $name] && ![string match clkbuf_root_* $name]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [$output getAvgXY] found out_x out_y
    if {(abs($out_x - $mux_x) + abs($out_y - $mux_y)) / double($dbu) > $cts_tap_reach} continue
    set time [clock_arrival [get_pins [$inst getName]/X] slow clk_core]
    if {$time eq ""} continue
    set miss [expr {abs($time - $target)}]
    if {$best eq "" || $miss < $best_miss} {
        set best      $inst
        set best_miss $miss
        set best_time $time
    }
}
puts [format "cts: clk_core mean %.3f ns, APB branch %.3f ns, test tap wanted at %.3f ns" \
    $core_mean $branch $target]
if {$best eq ""} { error "cts: no clk_core buffer within $cts_tap_reach um of the clock mux" }
puts [format "cts: mux test input from [$best getName] at %.3f ns, was [[$mux_test getNet] getName] at %.3f ns" \
    $best_time [clock_arrival [get_pins u_pclk_mux.u_mux/A1] slow clk_core]]
$mux_test disconnect
$mux_test connect [[$best findITerm X] getNet]

# ----------------------------------------------------------------------------
# Port registers against the mean arrival
# ----------------------------------------------------------------------------
balance_port_registers placement
detailed_placement

# ----------------------------------------------------------------------------
# Propagated clocks and port budgets
# ----------------------------------------------------------------------------
# The SDC is read again so that the port budgets count from the registers'
# mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_summary $report_dir/cts_timing_before_repair.rpt

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Buffer removal is skipped. Its slew estimate names every pin behind the
# buffer, and with the tree in place it stalled for over ten minutes on its
# first endpoint.
repair_timing -setup -setup_margin $setup_margin_cts -skip_buffer_removal
detailed_placement

estimate_parasitics -placement
repair_hold
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------
write_db $::env(ODB_OUT)

estimate_parasitics -placement
timing_summary $report_dir/cts_timing.rpt
clock_summary $report_dir/cts_clocks.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 3 > $report_dir/cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $report_dir/cts_paths.rpt
