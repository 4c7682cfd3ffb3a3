# ----------------------------------------------------------------------------
# eco.tcl  Repair of the routed block with extracted parasitics
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/stage_procs.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set report_dir $::env(REPORT_DIR)
set start [clock seconds]
# The router's result changes with the thread count, so the count is fixed.
# ECO_THREADS replaces it for a side run.
set eco_threads 10
if {[info exists ::env(ECO_THREADS)] && $::env(ECO_THREADS) ne ""} { set eco_threads $::env(ECO_THREADS) }
set_thread_count $eco_threads

# Settings of this stage only, so that a change to them reruns this stage and
# not the whole flow.
set eco_setup_margin    0.05   ;# ns; an ECO round's slack came within 50 ps of sign-off's ('signoff help closing')
set eco_clock_slew      0.75   ;# ns, the SDC's limit: a clock net over it is split
set eco_antenna_rounds  2      ;# repair and reroute rounds after the ECO route; run 020 left one net after one
set eco_antenna_margin  10     ;# percent below the LEF ratio, after routing
set eco_drive_buffer    sky130_fd_sc_hd__buf_8   ;# beside a slew driver that has no larger size
set eco_pin_buffer      sky130_fd_sc_hd__buf_4   ;# beside a macro pin that breaks an antenna rule
set eco_round_trigger   0.735  ;# ns, the SDC's 0.75 less 2%: a pin of a signal net over it starts an electrical round

# The stage runs in sessions, ECO_STEP extract, repair, scan_hold, route and
# electrical, each writing what the next reads, so that a route can be
# started again without the repair before it. The database keeps each net's
# wires and guides between sessions, and the router keeps the wires it reads.
# flow/scripts/eco_rounds.sh runs the route sessions and the electrical
# rounds after them. ECO_SPEF names the extraction that a session writes or
# reads: eco for the routed block, eco_round for a round's own.
set step $::env(ECO_STEP)
set spef_prefix [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "eco"}]

# Report lines of this stage, a label and a count each.
proc write_counts {path access pairs} {
    set file [open $path $access]
    foreach {label value} $pairs { puts $file [format "%-28s %10d" $label $value] }
    close $file
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so it runs in a
# session of its own and the repair reads its SPEF.
if {$step eq "extract"} {
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $::env(BUILD_DIR)/${spef_prefix}_$corner.spef
    }
    exit
}

# ----------------------------------------------------------------------------
# Nets whose pins change lose their wires
# ----------------------------------------------------------------------------
# Only those nets lose their wires, and the nets that global_route
# -end_incremental reroutes lose theirs there. The router routes the nets
# without wires and leaves the others as they are, but every iteration still
# visits each tile of the block.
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

# Every net whose pins differ from the map taken before the repair loses its
# wires; the count is returned.
proc clear_changed_nets {before} {
    set block   [ord::get_db_block]
    set changed 0
    dict for {name members} [pin_map] {
        if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr changed
    }
    return $changed
}

# The router leaves a non-default-rule net that it reads back with wires in
# pieces: on run 016's block the ECO route cut three trunk nets and left met3
# and met4 below minimum area on them without a marker, and in run 023's
# second electrical round it stopped with DRT-0206 on four trunks whose pins
# it had not visited. A full route lays those nets whole, so every ECO route
# lays them afresh on their guides. The count is returned.
proc clear_trunks {} {
    set trunks 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr trunks
    }
    return $trunks
}

# The end of a session that changed cells: the changed cells are legalized,
# the nets whose pins changed and the trunks lose their wires and get new
# guides, and the database is written. The count of changed nets is returned.
proc close_session {masters before} {
    legalize_changed $masters
    global_connect
    set changed [clear_changed_nets $before]
    clear_trunks
    global_route -end_incremental
    write_db $::env(ODB_OUT)
    return $changed
}

# The nets named in the router's marker report; their wires go too, so that
# the ECO route takes them afresh.
proc marker_nets {report} {
    set names {}
    if {![file exists $report]} { return $names }
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {[string match net:* $source]} { dict set names [string range $source 4 end] 1 }
        }
    }
    close $file
    return [dict keys $names]
}

# ----------------------------------------------------------------------------
# Clock nets over the slew limit
# ----------------------------------------------------------------------------
# Run 011's routed tree had one branch net, clknet_5_7_0_clk_core_regs, whose
# clkbuf_16 drove 12 leaf buffers over 1,774 um at a 2.6 ns slew, so that the
# leaves behind it came late and set the hold misses. Such a net's loads are
# cut into groups along its long side, each no longer than cts_root_repeat.
# The group nearest the driver stays on it, so that those registers come no
# later, and every other group gets a cts_root_buffer at its centre. Only
# leaf nets, whose loads are all registers, macros or clock gates, are split.
# Run 019 split every leaf over 0.20 ns at ss, for the 150 ps limit at tt:
# the worst clock pin stayed at 279 ps, the spread at ss rose from 0.769 to
# 1.278 ns and two scan links cut between groups missed hold, so only the
# SDC's limit applies here and clock-pin slew is left to the tree stage.
proc pin_slew {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[catch {set pin [get_pins $name]}] || $pin eq ""} { return 0.0 }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { return 0.0 }
    return $slew
}

proc split_clock_nets {limit reach cell} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
        set loads {}
        set worst 0.0
        set driver ""
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            if {[regexp {clkbuf|clkinv|clkdly|__buf_|__inv_} [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
            lappend loads $iterm
            set worst [expr {max($worst, [pin_slew $iterm])}]
        }
        if {!$leaf || $worst <= $limit || [llength $loads] < 2 || $driver eq ""} continue
        set points {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
        }
        set xs [lmap p $points {lindex $p 0}]
        set ys [lmap p $points {lindex $p 1}]
        set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis   [expr {$span_x >= $span_y ? 0 : 1}]
        set span   [expr {max($span_x, $span_y)}]
        set groups [expr {max(2, int(ceil($span / $reach)))}]
        set groups [expr {min($groups, [llength $points])}]
        set points [lsort -real -index $axis $points]
        set size   [expr {double([llength $points]) / $groups}]
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set driver_x [expr {double($driver_x) / $dbu}]
        set driver_y [expr {double($driver_y) / $dbu}]
        set parts {}
        set nearest 0
        for {set g 0} {$g < $groups} {incr g} {
            set part [lrange $points [expr {int(round($g * $size))}] [expr {int(round(($g + 1) * $size)) - 1}]]
            set x [mean [lmap p $part {lindex $p 0}]]
            set y [mean [lmap p $part {lindex $p 1}]]
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$g == 0 || $distance < $nearest_distance} { set nearest $g; set nearest_distance $distance }
            lappend parts [list $part $x $y]
        }
        for {set g 0} {$g < $groups} {incr g} {
            if {$g == $nearest} continue
            lassign [lindex $parts $g] part x y
            set name eco_clkbuf_${split}_$g
            insert_clock_buffer $cell [lmap p $part {lindex $p 2}] $x $y $name ${name}_net
        }
        puts "eco: clock net [$net getName] split in $groups, worst slew [format %.2f $worst] ns over [format %.0f $span] um"
        incr split
    }
    return $split
}

# An ECO route can stop with DRT-1231 (a pin without an access point) on a
# net that the ECO rerouted, as run 012's first two attempts did twenty
# minutes into the route, on a reset pin of a cell that neither moved nor had
# a neighbour move. The cell's nets and every net whose route guide covers the
# cell then lose their wires, and the route starts again on the guides that
# the nets keep.
proc nets_over {inst} {
    set box   [$inst getBBox]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set g [$guide getBox]
            if {[$g xMin] < [$box xMax] && [$g xMax] > [$box xMin] && [$g yMin] < [$box yMax] && [$g yMax] > [$box yMin]} {
                dict set nets [$net getName] $net
                break
            }
        }
    }
    return $nets
}

# The new start must be a new session. A second detailed_route in the same
# session keeps the failed call's markers, counts them again in every
# iteration and never clears them, so it runs to the last iteration. The
# cleared database is written to eco_retry.odb and the session ends with
# status 3, and the Makefile starts the route session again on that file.
proc route_eco {report} {
    global route_end_iteration
    set block [ord::get_db_block]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $route_end_iteration -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} return
    set cleared 0
    foreach {- name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst eq "NULL"} continue
        dict for {net_name net} [nets_over $inst] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr cleared }
        }
        puts "eco: route stopped on $name"
    }
    if {!$cleared} { error "eco: detailed route failed: $message" }
    puts "eco: $cleared nets at those pins lose their wires, the route starts again in a new session"
    write_db $::env(BUILD_DIR)/eco_retry.odb
    exit 3
}

# Cells that the repair leaves as they are stay where they are: the legalizer
# moves only new and resized cells, so that few nets lose their wires and the
# pins of untouched cells keep their access.
proc placed_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $masters
}

proc legalize_changed {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    puts "eco: [llength $locked] cells held in place while the others were legalized"
}

# ----------------------------------------------------------------------------
# Slew misses on extracted wires
# ----------------------------------------------------------------------------
# repair_design judges the nets that it changes by wire load when no
# parasitics were estimated, and with extracted parasitics it left 23 of 39
# slew misses on run 016's block, among them a311oi_1 drivers at 0.97 ns.
# The drivers of the misses are instead sized up within their family, which
# keeps their nets' extracted wires, so the slew is timed exactly.
proc read_extraction {prefix} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(BUILD_DIR)/${prefix}_$corner.spef
    }
}

proc escaped {name} { return [string map {[ \\[ ] \\]} $name] }

# Whether the database net at an STA pin is a signal net; the pin's
# instance terminal gives the net, since the timer's net of a pin may have no
# database net of its own.
proc signal_net {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { return 1 }
    set net [$iterm getNet]
    return [expr {$net eq "NULL" || [$net getSigType] eq "SIGNAL"}]
}

# With signal_only set, the drivers of clock nets are left out: the tree
# stage sets their sizes, and the electrical rounds leave them as they are.
proc slew_drivers {{signal_only 0}} {
    sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set drivers {}
    foreach line [split $text "\n"] {
        if {![string match "*VIOLATED*" $line]} continue
        set pin [get_pins -quiet [escaped [lindex $line 0]]]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        if {$signal_only && ![signal_net $pin]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return [dict keys $drivers]
}

proc next_size {master} {
    set dont_use [cell_list flow/cells/dont_use.txt]
    if {![regexp {^(.*__[a-z0-9]+_)([0-9]+)$} $master -> family size]} { return "" }
    set best ""
    foreach cell [get_lib_cells -quiet */${family}*] {
        set name [get_name $cell]
        if {![regexp {_([0-9]+)$} $name -> other] || [string range $name 0 end-[string length $other]] ne $family} continue
        if {$other <= $size} continue
        set banned 0
        foreach pattern $dont_use { if {[string match $pattern $name]} { set banned 1 } }
        if {$banned} continue
        if {$best eq "" || $other < $best_size} { set best $name; set best_size $other }
    }
    return $best
}

proc upsize_slew_drivers {passes {signal_only 0}} {
    global largest_drivers
    set resized 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set changed 0
        foreach name [slew_drivers $signal_only] {
            set inst [get_cells [escaped $name]]
            set bigger [next_size [get_property $inst ref_name]]
            if {$bigger eq ""} { dict set largest_drivers $name 1; continue }
            replace_cell $inst $bigger
            incr changed
        }
        incr resized $changed
        if {!$changed} break
    }
    return $resized
}

# ----------------------------------------------------------------------------
# Buffers that sizing cannot replace
# ----------------------------------------------------------------------------
# Run 021's ECO left 5 slew pins over the limit (worst 0.829 ns at ss) on
# nets whose drivers were at their largest size, such as u_decoder.cell750,
# an o21ai_4 driving 376 um of wire. Each such driver of a signal net gets
# an eco_drive_buffer beside it that takes all its loads, so that the driver
# sees a short wire and the buffer the long one. The routed net of the same
# run's antenna miss, net3876, ran 670 um on met4 from a buf_12 straight into
# ext_hi's addr1[0], where 33 diodes did not lift the side-area ratio above
# the rule; a macro pin that breaks an antenna rule on the routed block gets
# an eco_pin_buffer beside it, so that the long wire ends on a cell's gate,
# which the antenna rounds can protect. The buffers are made in the database
# as the tree stage makes its own, at the end of the repair, since the
# timer has no extracted wires for the nets that they make.
proc insert_signal_buffer {cell loads x y name} {
    insert_clock_buffer $cell $loads $x $y $name ${name}_net
    [[ord::get_db_block] findNet ${name}_net] setSigType SIGNAL
}

# The buffers' names start with prefix, one prefix a session, since a name
# that is taken makes no new net.
proc buffer_largest_drivers {names cell prefix} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set count 0
    foreach name $names {
        set inst   [$block findInst $name]
        if {$inst eq "NULL"} continue
        set output ""
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm } }
        if {$output eq "" || [[$output getNet] getSigType] ne "SIGNAL"} {
            puts "eco: $name has no larger size and drives no signal net; left as it is"
            continue
        }
        set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
        if {[llength $loads] == 1 && [string match eco_* [[[lindex $loads 0] getInst] getName]]} {
            puts "eco: $name has no larger size and drives an ECO buffer beside it alone; a second would see the same load"
            continue
        }
        lassign [$output getAvgXY] found x y
        insert_signal_buffer $cell $loads [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] ${prefix}_$count
        puts "eco: $name has no larger size; ${prefix}_$count beside it takes its [llength $loads] loads"
        incr count
    }
    return $count
}

# The macro pins that break a rule in a check_antennas report: the pin line
# of each net, with a VIOLATED line below it.
proc antenna_macro_pins {report} {
    set block [ord::get_db_block]
    set pins  {}
    set pin   ""
    set file  [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {$pin eq "" || ![string match *VIOLATED* $line]} continue
        set slash [string last / $pin]
        set inst  [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            dict set pins [$inst getName]/[string range $pin [expr {$slash + 1}] end] [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        }
        set pin ""
    }
    close $file
    return [dict values $pins]
}

proc buffer_macro_pins {iterms cell} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        insert_signal_buffer $cell [list $iterm] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] eco_pin_$count
        puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] breaks an antenna rule; eco_pin_$count drives it"
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------------
# Repair session
# ----------------------------------------------------------------------------
if {$step eq "repair"} {
    read_extraction $spef_prefix

    # Sign-off's scan_shift mode times the APB inputs' hold into the
    # registers in test clocking, which flow.sdc leaves untimed, from the
    # mean arrival of clk_core. In run 018 it missed by 0.054 ns at ff where
    # func passed by 0.080 ns, so this repair gives the inputs 0.3 ns more
    # hold than func needs, about twice that gap.
    set_input_delay {*}[at_mean_arrival pclk_mux] -min -0.3 [get_ports {paddr* psel penable pwrite pwdata*}]
    timing_summary $report_dir/eco_timing_before.rpt
    check_antennas -report_file $report_dir/eco_route_antennas.rpt
    set antenna_pins [antenna_macro_pins $report_dir/eco_route_antennas.rpt]
    set largest_drivers {}
    set setup_failing [sta::endpoint_violation_count max]
    set hold_failing  [sta::endpoint_violation_count min]
    set electrical    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "eco: $setup_failing setup and $hold_failing hold endpoints fail, $electrical slew or load pins over"

    set before  [pin_map]
    set masters [placed_masters]
    global_route -start_incremental
    set clock_splits [split_clock_nets $eco_clock_slew $cts_root_repeat $cts_root_buffer]
    # repair_design is not run here. In run 019 it buffered a 712 um net with
    # a clkbuf_1 that it timed on wire load, and the routed net reached
    # 3.69 ns of slew, so slew is repaired by sizing alone. The sizing works
    # to the SDC's 0.75 ns less max_slew_margin, since in run 020 three pins
    # that this session counted within the limit came out at 0.771 ns after
    # the route.
    set_max_transition [expr {0.75 * (100 - $max_slew_margin) / 100.0}] [current_design]
    set upsized [upsize_slew_drivers 4]
    # A pin swap is timed here on the extracted wires of the pins before the
    # swap. On run 016's block 45 swaps and 5 resizes gave -0.445 ns in this
    # session and -0.709 ns after the route, so setup is repaired by sizing.
    if {[sta::endpoint_violation_count max] > 0} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_pin_swap
    }
    if {[sta::endpoint_violation_count min] > 0} {
        repair_hold
    }
    incr upsized [upsize_slew_drivers 4]
    set electrical_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "eco: $upsized drivers sized up for slew, $electrical_after slew or load pins still over"
    set drive_buffers [buffer_largest_drivers [dict keys $largest_drivers] $eco_drive_buffer eco_drive]
    set pin_buffers   [buffer_macro_pins $antenna_pins $eco_pin_buffer]
    legalize_changed $masters
    global_connect

    set block [ord::get_db_block]
    set changed [clear_changed_nets $before]
    set marked 0
    foreach name [marker_nets $report_dir/route_drc.rpt] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr marked }
    }
    puts "eco: $changed nets changed and $marked nets with router markers lose their wires"

    set trunks [clear_trunks]
    puts "eco: $trunks nets with a non-default rule lose their wires"
    global_route -end_incremental

    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} { incr unrouted }
    }
    puts "eco: $unrouted nets without wires go to the router"
    write_db $::env(ODB_OUT)
    write_counts $report_dir/eco.rpt w [list \
        "setup endpoints failing" $setup_failing "hold endpoints failing" $hold_failing \
        "slew or load pins over" $electrical "drivers sized up for slew" $upsized \
        "slew or load pins left" $electrical_after \
        "drivers buffered for slew" $drive_buffers "macro pins buffered" $pin_buffers \
        "clock nets split" $clock_splits \
        "trunk nets laid afresh" $trunks "nets rerouted" $unrouted]
    exit
}

# ----------------------------------------------------------------------------
# Hold in scan_shift
# ----------------------------------------------------------------------------
# Run 021's sign-off missed hold in scan_shift by 0.031 ns at ff on 16
# endpoints of u_apb_core reached from u_apb, scan links and the crossing's
# data. In test mode the APB registers' clock runs ahead of the clk_core mean
# by cts_test_clock_lead, and neither func nor the flow's SDC times these
# paths: func bounds the crossing by set_max_delay alone and leaves its hold
# false, and a scan link's SCD pin is held off by the case analysis on
# scan_en. This session reads scan_shift.sdc (the Makefile passes it) on the
# repaired block with the extracted wires and repairs hold in that mode. The
# nets that the repair session changed keep their old extracted wires here.
if {$step eq "scan_hold"} {
    read_extraction $spef_prefix
    set hold_failing [sta::endpoint_violation_count min]
    puts "eco: scan_shift, $hold_failing hold endpoints fail"
    # In an electrical round (ECO_ROUND set) a session with nothing to repair
    # writes nothing and ends with status 5.
    if {[info exists ::env(ECO_ROUND)] && $hold_failing == 0} {
        write_counts $report_dir/eco.rpt a [list "round $::env(ECO_ROUND) scan_shift hold failing" 0]
        exit 5
    }
    set before  [pin_map]
    set masters [placed_masters]
    global_route -start_incremental
    if {$hold_failing > 0} { repair_hold }
    set hold_after [sta::endpoint_violation_count min]
    set changed [close_session $masters $before]
    puts "eco: scan_shift, $hold_after hold endpoints left, $changed nets changed and lost their wires"
    set label [expr {[info exists ::env(ECO_ROUND)] ? "round $::env(ECO_ROUND) scan_shift" : "scan_shift"}]
    write_counts $report_dir/eco.rpt a [list "$label hold failing" $hold_failing \
        "$label hold left" $hold_after "$label nets changed" $changed]
    exit
}

# ----------------------------------------------------------------------------
# Electrical round after the route
# ----------------------------------------------------------------------------
# The repair session sizes on the extraction of the block before the ECO, and
# its route then moves what the sizing judged. In run 022 the legalizer moved
# the resized loads of two weak drivers, u_decoder.cell1462 (a21oi_1) and
# u_candidate_b.cell14 (nor3_1) in u_engine1, and the route laid their nets
# 28 to 48 um and 13 to 26 um long, so that 7 pins came out at up to 0.787 ns
# against the 0.75 ns limit. A round therefore extracts the routed block
# afresh (ECO_SPEF=eco_round). Where a pin of a signal net is over
# eco_round_trigger or a setup or hold endpoint fails, it sizes every driver
# over the sizing target up, or buffers it at its largest size, repairs setup
# by sizing and hold where they fail, and hands the changed nets to another
# route. Setup and hold are in the trigger because every ECO route lays the trunks afresh (clear_trunks), which moves
# the taps' arrivals: in run 023 the first round's route changed the trunks'
# lengths by up to 11% and left 28 func hold endpoints at down to -0.042 ns
# at ff, where the block before had none. With nothing to do the session
# ends with status 5 and writes nothing, and eco_rounds.sh then runs the
# scan_shift hold session of the round. Run 022's flow and sign-off read
# the same 7 slew pins over from the same kit rules; the trigger's 2% covers
# a difference in the last digits.
if {$step eq "electrical"} {
    read_extraction $spef_prefix
    set round $::env(ECO_ROUND)
    set_max_transition $eco_round_trigger [current_design]
    set over [llength [slew_drivers 1]]
    set hold_failing [sta::endpoint_violation_count min]
    set setup_failing [sta::endpoint_violation_count max]
    puts "eco: round $round, $over drivers of signal nets with pins over $eco_round_trigger ns, $setup_failing setup and $hold_failing hold endpoints fail"
    if {$over == 0 && $hold_failing == 0 && $setup_failing == 0} {
        write_counts $report_dir/eco.rpt a [list "round $round drivers over trigger" 0 "round $round hold failing" 0 \
            "round $round setup failing" 0]
        exit 5
    }
    set target [expr {0.75 * (100 - $max_slew_margin) / 100.0}]
    set_max_transition $target [current_design]
    timing_summary $report_dir/eco_round_${round}_before.rpt
    set before  [pin_map]
    set masters [placed_masters]
    set largest_drivers {}
    global_route -start_incremental
    set upsized [upsize_slew_drivers 4 1]
    set left [llength [slew_drivers 1]]
    set drive_buffers [buffer_largest_drivers [dict keys $largest_drivers] $eco_drive_buffer eco_round${round}_drive]
    # Setup is repaired by sizing, as in the repair session. In run 026 the
    # third round's route left 3 func setup endpoints at down to -0.047 ns at
    # ss, where its extraction before the route had none failing.
    set setup_after_sizing [sta::endpoint_violation_count max]
    if {$setup_after_sizing > 0} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_pin_swap
    }
    set setup_after [sta::endpoint_violation_count max]
    set hold_after_sizing [sta::endpoint_violation_count min]
    if {$hold_after_sizing > 0} { repair_hold }
    set hold_after [sta::endpoint_violation_count min]
    set changed [close_session $masters $before]
    puts "eco: round $round, $upsized drivers sized up, $drive_buffers buffered, $left drivers over the target after sizing, $changed nets lost their wires"
    write_counts $report_dir/eco.rpt a [list "round $round drivers over trigger" $over \
        "round $round drivers sized up" $upsized "round $round drivers buffered" $drive_buffers \
        "round $round setup failing" $setup_failing "round $round setup after sizing" $setup_after_sizing \
        "round $round setup left" $setup_after \
        "round $round hold failing" $hold_failing "round $round hold after sizing" $hold_after_sizing \
        "round $round hold left" $hold_after "round $round nets changed" $changed]
    exit
}

# ----------------------------------------------------------------------------
# Route session
# ----------------------------------------------------------------------------
route_eco $report_dir/eco_drc.rpt
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]

# Nets that the router took up to higher layers get diodes and another route.
for {set round 1} {$round <= $eco_antenna_rounds && $antennas > 0} {incr round} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $eco_antenna_margin
    global_connect
    route_eco $report_dir/eco_drc.rpt
    set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
}
set markers [drt::detailed_route_num_drvs]
write_db $::env(ODB_OUT)

set sessions [expr {[info exists ::env(ECO_ROUTE_SESSION)] ? $::env(ECO_ROUTE_SESSION) : 1}]
write_counts $report_dir/eco.rpt a [list "DRC markers" $markers "antenna nets" $antennas \
    "route sessions" $sessions "route runtime (s)" [expr {[clock seconds] - $start}]]
if {$markers > 0 || $antennas > 0} {
    puts "eco: WARNING $markers DRC markers and $antennas antenna nets remain"
}
