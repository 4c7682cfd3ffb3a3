# ----------------------------------------------------------------------------
# check_clock_skew.tcl  clk_core insertion delay and skew after the tree
# ----------------------------------------------------------------------------
# Run as: openroad -exit scripts/check_clock_skew.tcl with ODB_IN (a database
# with the clock tree), SDC (constraints/func.sdc), STAGE (report name) and,
# for a routed database, SPEF_MAX and SPEF_MIN.
set skew_limit  0.7
set clock_name  clk_core

set ::clock_tree_built 1
source flow/scripts/load.tcl
set stage $::env(STAGE)
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flowchecks"}]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A routed database is timed from extraction only, because the placement
# estimate would ignore the routed clock wires.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(SPEF_MAX)] && $::env(SPEF_MAX) ne ""} {
    read_spef -corner slow $::env(SPEF_MAX)
    read_spef -corner fast $::env(SPEF_MIN)
    source scripts/annotation.tcl
    check_annotation check_clock_skew
    set parasitics "extracted ($::env(SPEF_MAX), $::env(SPEF_MIN))"
} elseif {$routed} {
    error "check_clock_skew: $::env(ODB_IN) is routed, so SPEF_MAX and SPEF_MIN are needed"
} else {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# The path iterators below read arrivals, which only a timing update makes.
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Sinks: register and SRAM clock pins that clk_core reaches
# ----------------------------------------------------------------------------
# all_registers -clock ignores case analysis, so the APB registers behind
# the clock multiplexer are dropped by the clocks that reach each pin.
set candidates [all_registers -edge_triggered -clock_pins]
foreach inst [get_cells *] {
    if {[string match sky130_sram_* [get_property $inst ref_name]]} {
        foreach pin [get_pins -of_objects $inst -filter "is_clock"] { lappend candidates $pin }
    }
}
set sinks {}
foreach pin $candidates {
    set name [get_full_name $pin]
    if {[info exists seen($name)]} continue
    set seen($name) 1
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq $clock_name} {
            lappend sinks $pin
            break
        }
    }
}
if {[llength $sinks] < 1000} {
    error "check_clock_skew: only [llength $sinks] $clock_name sinks found"
}

# Late arrival of the rising clk_core edge at a pin, by corner.
proc late_arrivals {pin clock_name} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
        if {$clock ne $clock_name} continue
        set time [expr {[$path arrival] * 1e9}]
        if {![dict exists $found $corner] || $time > [dict get $found $corner]} { dict set found $corner $time }
    }
    $paths finish
    return $found
}

# ----------------------------------------------------------------------------
# Insertion delay at every sink
# ----------------------------------------------------------------------------
set table [open $report_dir/clock_latency_$stage.txt w]
puts $table [format "%-70s %9s %9s" "sink" "ss (ns)" "ff (ns)"]
set missing {}
foreach corner {slow fast} {
    set low($corner) 1e9
    set high($corner) -1e9
    set total($corner) 0.0
}
foreach pin $sinks {
    set name [get_full_name $pin]
    set times [late_arrivals $pin $clock_name]
    if {![dict exists $times slow] || ![dict exists $times fast]} {
        lappend missing $name
        continue
    }
    set cell [get_full_name [$pin instance]]
    foreach corner {slow fast} {
        set time [dict get $times $corner]
        if {![info exists cell_arrival($corner,$cell)] || $time > $cell_arrival($corner,$cell)} {
            set cell_arrival($corner,$cell) $time
        }
        set total($corner) [expr {$total($corner) + $time}]
        if {$time < $low($corner)} { set low($corner) $time; set earliest($corner) $name }
        if {$time > $high($corner)} { set high($corner) $time; set latest($corner) $name }
    }
    puts $table [format "%-70s %9.3f %9.3f" $name [dict get $times slow] [dict get $times fast]]
}
close $table

# ----------------------------------------------------------------------------
# Launch and capture pairs
# ----------------------------------------------------------------------------
# The worst setup path to every register endpoint gives one pair, and its
# skew is the difference of the two late arrivals above. Paths that end on
# the engine clock gate are left out, because that gate sits at the root.
proc pair_skew {corner clock_name} {
    upvar #0 cell_arrival arrival
    set worst 0.0
    set count 0
    foreach end [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        if {$launch eq "NULL" || $capture eq "NULL"} continue
        if {[get_name $launch] ne $clock_name || [get_name $capture] ne $clock_name} continue
        set from "$corner,[get_full_name [[get_property $end startpoint] instance]]"
        set to "$corner,[get_full_name [[get_property $end endpoint] instance]]"
        if {![info exists arrival($from)] || ![info exists arrival($to)]} continue
        set skew [expr {abs($arrival($from) - $arrival($to))}]
        if {$skew > $worst} { set worst $skew }
        incr count
    }
    if {$count == 0} { error "check_clock_skew: no $clock_name register pairs at $corner" }
    return [list $worst $count]
}

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------
set checked [expr {[llength $sinks] - [llength $missing]}]
set failures {}
set lines [list "database    $::env(ODB_IN)" "parasitics  $parasitics" \
    "sinks       $checked of [llength $sinks] $clock_name register and SRAM clock pins, late rising arrival" ""]
lappend lines [format "%-7s %9s %9s %9s %9s %9s" corner "min (ns)" "mean" "max" "skew" "pairs"]
set figures {}
foreach corner {slow fast} label {ss ff} {
    if {$checked == 0} break
    set sink_skew [expr {$high($corner) - $low($corner)}]
    lassign [pair_skew $corner $clock_name] pairs pair_count($corner)
    lappend lines [format "%-7s %9.3f %9.3f %9.3f %9.3f %9.3f" $label $low($corner) \
        [expr {$total($corner) / $checked}] $high($corner) $sink_skew $pairs]
    lappend figures [format "%s insertion %.3f to %.3f ns, skew %.3f, pairs %.3f" $label $low($corner) $high($corner) $sink_skew $pairs]
    if {$sink_skew > $skew_limit} { lappend failures "$label sink skew [format %.3f $sink_skew] ns" }
    if {$pairs > $skew_limit} { lappend failures "$label pair skew [format %.3f $pairs] ns" }
}
lappend lines ""
foreach corner {slow fast} label {ss ff} {
    if {[info exists pair_count($corner)]} { lappend lines "$label pairs    $pair_count($corner) register endpoints, worst path to each" }
}
foreach corner {slow fast} label {ss ff} {
    if {[info exists earliest($corner)]} {
        lappend lines "$label earliest  $earliest($corner)" "$label latest    $latest($corner)"
    }
}
if {[llength $missing]} {
    lappend failures "[llength $missing] sinks without a propagated $clock_name arrival, first [lindex $missing 0]"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set summary "check_clock_skew: $verdict $stage [join $figures {; }] (limit $skew_limit ns)"
foreach failure $failures { lappend lines "error: $failure" }
lappend lines "" $summary
set out [open $report_dir/clock_skew_$stage.rpt w]
puts $out [join $lines "\n"]
close $out

foreach failure $failures { puts "error: $failure" }
puts $summary
if {[llength $failures]} { exit 1 }
