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

# Late arrival of a clock pin's rising edge at one corner, in ns.
proc clock_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> scene]} continue
        if {$scene ne $corner} continue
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
