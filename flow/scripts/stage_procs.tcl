# ----------------------------------------------------------------------------
# stage_procs.tcl  Hold repair and reports after placement
# ----------------------------------------------------------------------------

proc timing_summary {path} {
    set file [open $path w]
    puts $file [format "%-8s %-6s %10s %12s" corner check "WNS (ns)" "TNS (ns)"]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check min_max} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
            set worst [expr {$worst > 1e6 ? "none" : [format %.3f $worst]}]
            puts $file [format "%-8s %-6s %10s %12.3f" $corner $check $worst $total]
        }
    }
    foreach {check min_max} {setup max hold min} {
        puts $file "$check violators, both corners: [sta::endpoint_violation_count $min_max]"
    }
    close $file
}

# Late arrival of a clock pin's rising edge at one corner, in ns, of one
# clock if it is named.
proc clock_arrival {pin corner {clock ""}} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> scene name]} continue
        if {$scene ne $corner || ($clock ne "" && $name ne $clock)} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

# Insertion delay and spread of every clock's sinks at each corner, registers
# and SRAMs apart, then the stock latency and skew reports.
proc clock_summary {path} {
    sta::worst_slack_cmd max
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set kind   [expr {[string match sky130_sram_* $master] ? "SRAM" : "registers"}]
        dict lappend sinks [list [get_name [lindex $clocks 0]] $kind] $pin
    }
    set file [open $path w]
    puts $file [format "%-10s %-6s %-10s %6s %8s %8s %8s %8s" \
        clock corner sinks count min mean max spread]
    foreach corner {slow fast} {
        dict for {key pins} $sinks {
            lassign $key clock kind
            set times {}
            foreach pin $pins {
                set time [clock_arrival $pin $corner]
                if {$time ne ""} { lappend times $time }
            }
            if {![llength $times]} continue
            set times [lsort -real $times]
            set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $file [format "%-10s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $kind \
                [llength $times] [lindex $times 0] $mean [lindex $times end] \
                [expr {[lindex $times end] - [lindex $times 0]}]]
        }
    }
    puts $file ""
    close $file
    foreach corner {slow fast} {
        report_clock_latency -scenes $corner -digits 3 >> $path
        report_clock_skew -setup -scenes $corner -digits 3 >> $path
    }
}

# Hold is fixed with the delay cells of hold.txt only, so every other buffer
# is barred for the repair and the kit's exclusions are restored after it.
proc repair_hold {} {
    global hold_margin
    set hold_cells [cell_list flow/cells/hold.txt]
    set other_buffers {}
    foreach cell [get_lib_cells -quiet {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__clkbuf_*
                                        */sky130_fd_sc_hd__dly* */sky130_fd_sc_hd__clkdlybuf*}] {
        if {[get_name $cell] ni $hold_cells} { lappend other_buffers $cell }
    }
    set_dont_use $other_buffers
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
    unset_dont_use $other_buffers
    set_dont_use [cell_list flow/cells/dont_use.txt]
}

# Overflow of the router's congestion report summed in square bins, north at
# the top, so that a failed global route shows where it failed. The report
# lists at most 20,000 cells of the grid.
proc congestion_map {report out bin} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set columns [expr {int(ceil([$die xMax] / double($dbu) / $bin))}]
    set rows    [expr {int(ceil([$die yMax] / double($dbu) / $bin))}]
    set total 0
    array set overflow {}
    if {[file exists $report]} {
        set file [open $report]
        set amount 0
        foreach line [split [read $file] "\n"] {
            regexp {overflow:(\d+)} $line -> amount
            if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
                set key [expr {int(($x0 + $x1) / 2 / $bin)}],[expr {int(($y0 + $y1) / 2 / $bin)}]
                set overflow($key) [expr {[info exists overflow($key)] ? $overflow($key) + $amount : $amount}]
                incr total $amount
            }
        }
        close $file
    }
    set file [open $out w]
    puts $file "overflow in $bin um bins, total $total"
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        set line [format "%6d " [expr {$row * $bin}]]
        for {set column 0} {$column < $columns} {incr column} {
            append line [format "%6d" [expr {[info exists overflow($column,$row)] ? $overflow($column,$row) : 0}]]
        }
        puts $file $line
    }
    set line "       "
    for {set column 0} {$column < $columns} {incr column} { append line [format "%6d" [expr {$column * $bin}]] }
    puts $file $line
    close $file
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean arrival of one clock at the registers, at the slow corner, on placement
# or global-routing parasitics.
proc mean_register_arrival {clock parasitics} {
    estimate_parasitics -$parasitics
    sta::worst_slack_cmd max
    set times {}
    foreach pin [all_registers -clock_pins] {
        set time [clock_arrival $pin slow $clock]
        if {$time ne ""} { lappend times $time }
    }
    mean $times
}

# Clock pins of the registers that the data ports of clk_core reach or are
# reached from. The test controls, the resets, the scan ports and the APB
# ports (whose registers are on pclk_mux) are left out.
proc port_register_clock_pins {} {
    set pins {}
    set path_ends {}
    foreach port [all_inputs] {
        if {[regexp {^(clk_core|pclk|rst_n|presetn|test_mode|scan_en|scan_in.*)$} [get_name $port]]} continue
        foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
            lappend path_ends [get_property $path_end endpoint]
        }
    }
    foreach port [all_outputs] {
        if {[string match scan_out* [get_name $port]]} continue
        foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
            lappend path_ends [get_property $path_end startpoint]
        }
    }
    foreach pin $path_ends {
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter {name == CLK}]
        if {![llength $clock_pin] || [clock_arrival $clock_pin slow clk_core] eq ""} continue
        dict set pins [get_full_name $clock_pin] $clock_pin
    }
    dict values $pins
}

# A buffer of one clock net, driving the given loads at (x, y) in um, made
# in the database. insert_buffer stopped with a floating-point signal in the
# legalizer's macro test when it ran after global route (run 011); the
# caller's detailed_placement legalizes the buffer here, and global_connect
# gives it its supplies.
proc insert_clock_buffer {cell loads x y name net_name} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    set source [[lindex $loads 0] getNet]
    set inst   [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# The port budgets count from the mean arrival, and sign-off allows a port
# register 0.5 ns from it; run 010 had 62 of 66 over, up to 0.85 ns early.
# Early port registers get a delay buffer on their clock pins, a leaf net at a
# time. early_port_registers returns the early clock pins by net.
proc early_port_registers {clock_pins parasitics label} {
    global cts_port_tolerance
    set core_mean [mean_register_arrival clk_core $parasitics]
    set early {}
    set count 0
    set late  0
    foreach pin $clock_pins {
        set time [clock_arrival $pin slow clk_core]
        if {$time > $core_mean + $cts_port_tolerance} { incr late }
        if {$time > $core_mean - $cts_port_tolerance} continue
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        incr count
    }
    puts "port registers: $parasitics $label, of [llength $clock_pins] port registers\
        $count early and $late late by over $cts_port_tolerance ns, mean [format %.3f $core_mean] ns"
    return $early
}

# One cts_port_delay_cell at the centre of each net's early pins; the caller
# legalizes them.
proc insert_port_buffers {early label} {
    global cts_port_delay_cell
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set index 0
    dict for {net pins} $early {
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
            lappend xs [expr {$pin_x / double($dbu)}]
            lappend ys [expr {$pin_y / double($dbu)}]
        }
        insert_clock_buffer $cts_port_delay_cell [lmap pin $pins { sta::sta_to_db_pin $pin }] \
            [mean $xs] [mean $ys] clkbuf_port_${label}_$index clk_port_${label}_$index
        incr index
    }
}

# Rounds of the two on placement parasitics, for up to cts_port_rounds.
proc balance_port_registers {parasitics} {
    global cts_port_rounds
    set clock_pins [port_register_clock_pins]
    for {set round 0} {$round < $cts_port_rounds} {incr round} {
        set early [early_port_registers $clock_pins $parasitics "round $round"]
        if {![dict size $early]} break
        insert_port_buffers $early ${parasitics}_$round
    }
}

# ----------------------------------------------------------------------------
# Leaf trim
# ----------------------------------------------------------------------------
# The tree builder balances its H-tree on the wires it plans, and run 013's
# tree, timed on the fitted layer table, spread its leaves over 1.1 ns at the
# slow corner (decoder leaves in the engines' area late, the estimator's
# early). Each leaf net of clk_core is measured by its sinks' mean arrival
# against a reference arrival. An early leaf gets a delay cell ahead of its
# driver, sized by how early it is; a late leaf's driver becomes the largest
# clock buffer. Port delay buffers are left to the port balance. The
# reference was the median of all sinks until run 018; a tail of late leaves
# that no buffer can speed (whole branches of one tap's tree, 0.3 ns after
# the median) then set the spread with the earliest leaves, so the reference
# is now the cts_leaf_quantile of all sinks, and the early side is pulled up
# towards the tail.
proc leaf_trim_plan {parasitics tolerance} {
    global cts_leaf_quantile
    estimate_parasitics -$parasitics
    sta::worst_slack_cmd max
    set all {}
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        set time [clock_arrival $pin slow clk_core]
        if {$time eq ""} continue
        lappend all $time
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $time
    }
    set all    [lsort -real $all]
    set median [lindex $all [expr {int([llength $all] * $cts_leaf_quantile)}]]
    set block  [ord::get_db_block]
    set early  {}
    set late   {}
    dict for {name times} $leaves {
        set net    [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match *clkbuf_* [[$inst getMaster] getName]] || [string match clkbuf_port_* [$inst getName]]} continue
        # A net that also drives clock buffers is not a leaf: delaying it
        # would delay the whole branch below it.
        set branch 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ![$master isSequential] && ![$master isBlock]} { set branch 1; break }
        }
        if {$branch} continue
        set offset [expr {[mean $times] - $median}]
        if {$offset < -$tolerance} { dict set early $name [expr {-$offset}] }
        if {$offset > $tolerance}  { lappend late $name }
    }
    puts [format "leaf trim: %s, reference %.3f ns, spread %.3f ns, %d leaves early and %d late by over %.2f ns" \
        $parasitics $median [expr {[lindex $all end] - [lindex $all 0]}] [dict size $early] [llength $late] $tolerance]
    list $early $late
}

proc apply_leaf_trim {plan label} {
    global cts_root_buffer
    lassign $plan early late
    set block [ord::get_db_block]
    set index 0
    dict for {name need} $early {
        set cell [nearest_delay_cell $need]
        set driver [[[$block findNet $name] getFirstOutput] getInst]
        set input  [$driver findITerm A]
        lassign [$driver getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_clock_buffer $cell [list $input] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            clkbuf_trim_${label}_$index clk_trim_${label}_$index
        incr index
    }
    set master [[ord::get_db] findMaster $cts_root_buffer]
    set resized 0
    foreach name $late {
        set driver [[[$block findNet $name] getFirstOutput] getInst]
        if {[[$driver getMaster] getName] eq $cts_root_buffer} continue
        $driver swapMaster $master
        incr resized
    }
    puts "leaf trim: $index delay cells, $resized leaf drivers resized"
}

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# The tree builder balances each tree on its own wire model. On run 018's
# placement with the wide leaves split, the branches one level above the
# leaves of clk_tap_0 spread from 5.20 to 5.57 ns at ss, while the leaf trim
# can only move a leaf against a reference of all sinks. Here every branch
# net, whose loads are all clock buffers, is balanced from the leaves up: at
# each height, a child whose subtree's mean arrival is more than tolerance
# before its latest sibling's gets a delay cell ahead of its driver, and the
# tree is timed again before the next height. The trees stop at the taps and
# at the gates' outputs.
proc clock_buffer_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    expr {[regexp {clkbuf|clkdlybuf} [[$inst getMaster] getName]] && ![regexp {^clkbuf_(trunk|tap)_} [$inst getName]]}
}

proc branch_heights {} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set times    {}
    set parents  {}
    set heights  {}
    foreach pin [all_registers -clock_pins] {
        set time [clock_arrival $pin slow clk_core]
        if {$time eq ""} continue
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        set height 0
        while {[clock_buffer_net $net]} {
            set name [$net getName]
            dict lappend times $name $time
            if {![dict exists $heights $name] || [dict get $heights $name] < $height} { dict set heights $name $height }
            set above [[[$net getFirstOutput] getInst] findITerm A]
            if {$above eq "NULL" || [$above getNet] eq "NULL"} break
            dict set parents $name [[$above getNet] getName]
            set net [$above getNet]
            incr height
        }
    }
    list $times $parents $heights
}

proc branch_trim {parasitics tolerance label} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set total 0
    for {set height 1} {$height < 16} {incr height} {
        estimate_parasitics -$parasitics
        lassign [branch_heights] times parents heights
        # Children of each branch net of this height
        set children {}
        dict for {child parent} $parents {
            if {![dict exists $heights $parent] || [dict get $heights $parent] != $height} continue
            dict lappend children $parent $child
        }
        if {![dict size $children]} break
        set early {}
        dict for {parent kids} $children {
            set net [$block findNet $parent]
            # Pure branch nets only: a net that also clocks registers directly
            # cannot be balanced by delaying its children.
            set mixed 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock])} { set mixed 1; break }
            }
            if {$mixed || [llength $kids] < 2} continue
            set means {}
            foreach kid $kids { dict set means $kid [mean [dict get $times $kid]] }
            set latest [tcl::mathfunc::max {*}[dict values $means]]
            dict for {kid time} $means {
                if {$latest - $time > $tolerance} { dict set early $kid [expr {$latest - $time}] }
            }
        }
        set index 0
        dict for {kid need} $early {
            set driver [[[$block findNet $kid] getFirstOutput] getInst]
            lassign [$driver getLocation] x y
            insert_clock_buffer [nearest_delay_cell $need] [list [$driver findITerm A]] [expr {$x / double($dbu)}] \
                [expr {$y / double($dbu)}] clkbuf_branch_${label}_${height}_$index clk_branch_${label}_${height}_$index
            incr index
        }
        puts "branch trim: $parasitics $label, height $height, [dict size $children] branch nets, $index delay cells"
        incr total $index
    }
    return $total
}

# ----------------------------------------------------------------------------
# Root balance
# ----------------------------------------------------------------------------
# The roots are the taps of the trunk (nets clk_tap_*) and the outputs of the
# clock gates of cts_gates. Each is measured by its registers' mean arrival at
# ss; the latest root sets the target, and an earlier tap gets a delay cell
# ahead of it, an earlier gate one at its output, until every root is within
# cts_gate_tolerance of the target.
proc root_means {roots} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin [all_registers -clock_pins] {
        set net [get_name [get_nets -of_objects $pin]]
        foreach root $roots {
            if {![string match *_$root $net] && $net ne $root} continue
            set time [clock_arrival $pin slow clk_core]
            if {$time ne ""} { dict lappend times $root $time }
            break
        }
    }
    set means {}
    dict for {root values} $times { dict set means $root [mean $values] }
    return $means
}

# Delay of each cell ahead of a tap at ss, measured on run 014's trees:
# clkdlybuf4s50_1 about 0.85 ns, clkdlybuf4s25_1 about 0.5 ns, clkbuf_2
# about 0.2 ns.
proc delay_cell {need} {
    expr {$need >= 0.75 ? "sky130_fd_sc_hd__clkdlybuf4s50_1" :
          $need >= 0.40 ? "sky130_fd_sc_hd__clkdlybuf4s25_1" : "sky130_fd_sc_hd__clkbuf_2"}
}

# The cell whose delay is nearest the need, for the branch and leaf trims.
# The leaf trim chose clkdlybuf4s25_1 from 0.25 ns and clkdlybuf4s50_1 from
# 0.45 ns of need, up to 0.4 ns over; with the branch trim ahead of it, that
# widened the spread at the tree stage from 0.51 to 0.57 ns.
proc nearest_delay_cell {need} {
    expr {$need >= 0.675 ? "sky130_fd_sc_hd__clkdlybuf4s50_1" :
          $need >= 0.35  ? "sky130_fd_sc_hd__clkdlybuf4s25_1" : "sky130_fd_sc_hd__clkbuf_2"}
}

proc root_plan {parasitics label {target ""}} {
    global cts_gates cts_gate_tolerance
    set block [ord::get_db_block]
    set roots {}
    foreach net [$block getNets] {
        if {[string match clk_tap_* [$net getName]]} { lappend roots [$net getName] }
    }
    foreach name $cts_gates {
        lappend roots [[[[$block findInst $name] findITerm GCLK] getNet] getName]
    }
    estimate_parasitics -$parasitics
    set means [root_means $roots]
    if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $means]] }
    puts "roots: $label, [join [lmap {root time} $means { format %s:%.2f $root $time }]],\
        target [format %.3f $target] ns"
    set early {}
    dict for {root time} $means {
        if {$time < $target - $cts_gate_tolerance} { dict set early $root [expr {$target - $time}] }
    }
    list $early $target
}

proc apply_root_plan {early label} {
    global cts_gates
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set gates {}
    foreach name $cts_gates {
        dict set gates [[[$block findInst $name] findITerm GCLK] getNet] $name
    }
    dict for {root need} $early {
        if {[string match clk_tap_* $root]} {
            set inst  [$block findInst clkbuf_[string range $root 4 end]]
            set loads [list [$inst findITerm A]]
        } else {
            set net   [$block findNet $root]
            set inst  [$block findInst [dict get $gates $net]]
            set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
        }
        lassign [$inst getLocation] x y
        insert_clock_buffer [delay_cell $need] $loads [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            clkbuf_delay_${label}_$root clk_delay_${label}_$root
    }
}
