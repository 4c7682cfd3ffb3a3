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

# ----------------------------------------------------------------------------
# Trunk and taps
# ----------------------------------------------------------------------------
# clk_core enters at the west pin and its free registers spread over the
# whole 4.9 mm die. Built from one root, the tree builder's H-tree ran level
# wires of over a millimetre and came out at a mean of 7.15 ns with a 0.94 ns
# spread at ss on the fitted wire RC. The free registers are instead cut into
# columns of cts_tap_pitch um, each fed by a tap buffer at its centre, and a
# trunk of repeaters every cts_root_repeat um runs east from the pin along the
# middle of the core. Taps, the engine clock gate and the clock mux's test
# input hang on the trunk segment at their x; the tree builder then builds one
# tree under each tap and under the gate, and the roots are balanced after.
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set pin      [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_y  [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set pin_x    [expr {[$core xMin] / double($dbu) + 5.0}]
set pin_y    [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
set port_net [$block findNet clk_core]

set free_sinks {}
set trunk_loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match *lclkp* [$master getName]]} {
        lappend free_sinks $iterm
    } else {
        lappend trunk_loads $iterm
    }
}

# One tap a column of free registers
set columns {}
foreach iterm $free_sinks {
    lassign [$iterm getAvgXY] found x y
    dict lappend columns [expr {int(($x / double($dbu) - [$core xMin] / double($dbu)) / $cts_tap_pitch)}] $iterm
}
set tap_nets {}
foreach column [lsort -integer [dict keys $columns]] {
    set loads [dict get $columns $column]
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
    }
    insert_clock_buffer $cts_root_buffer $loads [mean $xs] [mean $ys] clkbuf_tap_$column clk_tap_$column
    lappend trunk_loads [[$block findInst clkbuf_tap_$column] findITerm A]
    lappend tap_nets clk_tap_$column
}

# Trunk from the pin, with a repeater at the start of each segment
set reach 0.0
foreach iterm $trunk_loads {
    lassign [$iterm getAvgXY] found x y
    set reach [expr {max($reach, $x / double($dbu))}]
}
set segments [expr {max(1, int(ceil(($reach - $pin_x) / $cts_root_repeat)))}]
proc trunk_segment {iterm} {
    global pin_x cts_root_repeat segments dbu
    lassign [$iterm getAvgXY] found x y
    expr {min($segments - 1, max(0, int(floor(($x / double($dbu) - $pin_x) / $cts_root_repeat))))}
}
set source   [[$block findBTerm clk_core] getNet]
set trunk_nets {}
for {set segment 0} {$segment < $segments} {incr segment} {
    set x [expr {$segment == 0 ? $pin_x : $pin_x + $segment * $cts_root_repeat}]
    set y [expr {$segment == 0 ? $pin_y : $trunk_y}]
    set master [[ord::get_db] findMaster $cts_root_buffer]
    set inst [odb::dbInst_create $block $master clkbuf_trunk_$segment]
    set net  [odb::dbNet_create $block clk_trunk_$segment]
    $net setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend trunk_nets $net
    set source $net
}
foreach iterm $trunk_loads {
    set segment [trunk_segment $iterm]
    $iterm disconnect
    $iterm connect [lindex $trunk_nets $segment]
}
# The trunk's segments are up to cts_root_repeat long and carry every
# arrival, so they get twice the width and spacing on every layer.
create_ndr -name clock_trunk -spacing *2 -width *2
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }
puts "cts: [llength $tap_nets] taps over [llength $free_sinks] free registers, trunk of $segments segments to x [format %.0f $reach] um"

# The tree builder takes the taps and the gated and APB nets; the trunk is
# left as built, since without the list it would be buffered again.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $tap_nets engine_clk apb_clk] -buf_list $clock_buffers \
    -root_buf $cts_root_buffer -sink_clustering_enable -dont_use_dummy_load -apply_ndr none
report_cts -out_file $report_dir/cts_tree.rpt

# Trunk loads on the segment at their x after the build. In run 018 the
# engine clock gate stood at x 2,748 um after the tree stage, 780 um west of
# where placement had put it, yet hung on the segment for its old x: the
# segment's wire ran 1,590 um and gave the gate's clock pin 274 ps at tt.
foreach iterm $trunk_loads {
    set net [lindex $trunk_nets [trunk_segment $iterm]]
    if {[$iterm getNet] eq $net} continue
    puts "cts: [[$iterm getInst] getName] moved from [[$iterm getNet] getName] to [$net getName]"
    $iterm disconnect
    $iterm connect $net
}

# Each SRAM clock pin joins the nearest leaf of the free registers' trees, so
# it is balanced with the registers that capture its read data.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_clk_tap_* [$inst getName]]} { lappend leaves $inst }
}
foreach {iterm clock_net} $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach inst $leaves {
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $shortest} {
            set nearest  $inst
            set shortest $distance
        }
    }
    $iterm connect [[$nearest findITerm X] getNet]
}

# ----------------------------------------------------------------------------
# Wide leaf nets split among siblings
# ----------------------------------------------------------------------------
# Run 018's 87 clock pins over the 150 ps slew limit at tt (worst 262 ps) all
# sat on nine leaf nets whose sinks spanned 440 to 1,270 um: small trees whose
# last level drove registers on both long edges of a macro, and the leaves
# that the SRAM clock pins had joined. A leaf net whose sinks span more than
# cts_leaf_span um (width plus height) is cut at the widest gap along its
# longer side, again until each group fits. The group with the most sinks
# stays on the driver. Each other group gets a driver at the same depth of
# the tree, so that its arrival stays near the others' (run 019's ECO split
# added a level and spread the leaves by 1.28 ns): a sibling of the nearest
# leaf driver of the same root, fed from that driver's input, when that
# driver is within cts_leaf_span um of the group; otherwise a pair, the first
# fed where the nearest leaf's parent is fed and placed half-way, the second
# at the group. A first try fed every sibling from its own leaf's parent and
# stretched one parent net of clk_tap_0 over 800 um to an SRAM clock pin: the
# leaves below it came 0.35 ns after the median. The trims after balance the
# new drivers.
proc span_of {points} {
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
         [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc cut_at_gaps {points span} {
    lassign [span_of $points] span_x span_y
    if {$span_x + $span_y <= $span || [llength $points] < 2} { return [list $points] }
    set axis   [expr {$span_x >= $span_y ? 0 : 1}]
    set points [lsort -real -index $axis $points]
    set cut 1
    set widest -1.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        set gap [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
        if {$gap > $widest} { set widest $gap; set cut $i }
    }
    concat [cut_at_gaps [lrange $points 0 [expr {$cut - 1}]] $span] \
           [cut_at_gaps [lrange $points $cut end] $span]
}

proc clock_root {name} {
    if {[regexp {(clk_tap_[0-9]+|engine_clk|apb_clk)$} $name root]} { return $root }
    return ""
}

proc instance_xy {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc split_wide_leaves {span} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set wide    {}
    set drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set name [[$driver getInst] getName]
        if {![string match *clkbuf* [[[$driver getInst] getMaster] getName]] || [regexp {^clkbuf_(trunk|tap|port)_} $name]} continue
        set points {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] && ![$master isBlock]} { set leaf 0; break }
            lassign [$iterm getAvgXY] found x y
            lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
        }
        if {!$leaf || [llength $points] < 2} continue
        lappend drivers [concat [list [$driver getInst]] [instance_xy [$driver getInst]] [list [clock_root [$net getName]]]]
        lassign [span_of $points] span_x span_y
        if {$span_x + $span_y > $span} { lappend wide $net $points }
    }
    set buffers 0
    set pairs   0
    foreach {net points} $wide {
        set driver [[$net getFirstOutput] getInst]
        set root   [clock_root [$net getName]]
        set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [cut_at_gaps $points $span]]
        lassign [span_of $points] span_x span_y
        puts [format "cts: leaf %s, %d sinks over %.0f um, in %d groups" [$net getName] [llength $points] \
            [expr {$span_x + $span_y}] [llength $groups]]
        set index 0
        foreach group [lrange $groups 1 end] {
            set x [mean [lmap p $group {lindex $p 0}]]
            set y [mean [lmap p $group {lindex $p 1}]]
            set nearest  $driver
            set shortest ""
            foreach candidate $drivers {
                lassign $candidate inst leaf_x leaf_y leaf_root
                if {$leaf_root ne $root} continue
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$shortest eq "" || $distance < $shortest} { set nearest $inst; set shortest $distance }
            }
            set new_net split_${index}_[$net getName]
            set cell    [[$driver getMaster] getName]
            insert_clock_buffer $cell [lmap p $group {lindex $p 2}] $x $y clkbuf_$new_net $new_net
            set second [$block findInst clkbuf_$new_net]
            set parent [[[$nearest findITerm A] getNet] getFirstOutput]
            if {$shortest ne "" && $shortest > $span && $parent ne "NULL" && [[$parent getInst] findITerm A] ne "NULL"} {
                # A pair: the first half-way from the nearest leaf's parent
                lassign [instance_xy [$parent getInst]] parent_x parent_y
                insert_clock_buffer $cell [list [$second findITerm A]] [expr {($parent_x + $x) / 2}] \
                    [expr {($parent_y + $y) / 2}] clkbuf_feed_$new_net feed_$new_net
                set first [$block findInst clkbuf_feed_$new_net]
                [$first findITerm A] disconnect
                [$first findITerm A] connect [[[$parent getInst] findITerm A] getNet]
                incr pairs
            } else {
                [$second findITerm A] disconnect
                [$second findITerm A] connect [[$nearest findITerm A] getNet]
            }
            incr index
            incr buffers
        }
    }
    puts "cts: [expr {[llength $wide] / 2}] leaf nets over $span um split, $buffers new leaf drivers, $pairs of them fed by a pair"
}
split_wide_leaves $cts_leaf_span

# ----------------------------------------------------------------------------
# Leaf drivers beside their registers
# ----------------------------------------------------------------------------
# The builder left some leaf drivers in the channels between the macros, up
# to 540 um from the SRAM read registers on the macros' far edges that they
# drive. Run 016's sign-off found 125 clock pins over the 150 ps slew limit at
# tt, the worst at 444 ps on sym_lo_a.p1_rdata[14]. A driver whose registers'
# centre lies more than cts_leaf_reach away moves to that centre.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_trunk_* $name] || [string match clkbuf_tap_* $name]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || (![$master isSequential] && ![$master isBlock])} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} continue
    lassign [$output getAvgXY] found driver_x driver_y
    if {hypot([mean $xs] - $driver_x, [mean $ys] - $driver_y) < $cts_leaf_reach * $dbu} continue
    $inst setLocation [expr {round([mean $xs] - [[$inst getMaster] getWidth] / 2)}] [expr {round([mean $ys])}]
    incr moved
}
detailed_placement
puts "cts: $moved leaf drivers moved to their registers"

# ----------------------------------------------------------------------------
# Branches within each tree, then roots against each other
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
branch_trim placement $cts_branch_tolerance cts
detailed_placement
set target ""
for {set round 0} {$round < $cts_root_rounds} {incr round} {
    lassign [root_plan placement "cts round $round" $target] early target
    if {![dict size $early]} break
    apply_root_plan $early cts_$round
}

# ----------------------------------------------------------------------------
# Leaves against the median
# ----------------------------------------------------------------------------
for {set round 0} {$round < $cts_leaf_rounds} {incr round} {
    set plan [leaf_trim_plan placement $cts_leaf_tolerance]
    if {![dict size [lindex $plan 0]] && ![llength [lindex $plan 1]]} break
    apply_leaf_trim $plan cts_$round
}

# ----------------------------------------------------------------------------
# Test clock of the APB registers
# ----------------------------------------------------------------------------
# In test mode the APB registers take clk_core through the clock mux. The
# tree builder hung the mux's test input on the top tree after its delay
# chain, so the APB registers were clocked 2.7 ns after the mean at ss, and
# scan_shift missed hold by 3.25 ns into them (run 010). The test input moves
# to the clock net within cts_tap_reach whose arrival, plus the mux and the
# APB tree (measured on pclk), meets the clk_core mean less
# cts_test_clock_lead. At the mean itself, run 016's scan_shift mode missed
# hold by up to 0.116 ns at tt from the APB inputs, whose budgets count from
# that mean, to u_apb.request_addr.
set mux_test  [[$block findInst u_pclk_mux.u_mux] findITerm A1]
set core_mean [mean_register_arrival clk_core placement]
set apb_mean  [mean_register_arrival pclk_mux placement]
set branch    [expr {$apb_mean - [clock_arrival [get_pins u_pclk_mux.u_mux/A0] slow pclk]}]
set target    [expr {$core_mean - $branch - $cts_test_clock_lead}]
lassign [$mux_test getAvgXY] found mux_x mux_y
set best ""
foreach inst [$block getInsts] {
    if {![string match *clkbuf* [[$inst getMaster] getName]]} continue
    # Buffers of the ungated trees only
    set name [$inst getName]
    if {![string match *clk_tap_* $name] && ![string match clkbuf_t*_* $name]} continue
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
repair_timing -setup -setup_margin $setup_repair_cts -skip_buffer_removal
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
