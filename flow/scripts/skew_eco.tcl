# ----------------------------------------------------------------------------
# skew_eco.tcl  Registers that the clock tree left above its leaves go to a leaf
# ----------------------------------------------------------------------------
# The tree builder can leave a register on a clock net that also drives
# clock buffers, one or more levels above the leaves. Such a register is
# clocked a buffer stage or more before the others: in run 029,
# u_estimator.u_app_address.address[6] hung on clknet_2_2_0_clk_tap_6, beside
# 13 buffers, and at 4.965 ns it was 0.42 ns earlier than any other sink at
# ss, which set the skew at 0.988 ns. Each such register's clock pin is moved
# to the leaf net below its net whose driver is nearest to it. Those nets and
# the trunks lose their wires and get new guides, the ECO's route session
# (flow/scripts/eco.tcl, ECO_STEP route) lays them again, and the sign-off
# judges the timing. A run with no such register ends with status 5, and the
# stage passes the database on unchanged.
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/stage_procs.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count 10
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

# A clock cell passes the clock on: buffers, inverters and clock gates.
proc clock_cell {inst} {
    return [regexp {__(clkbuf|clkdlybuf4s\d+|buf|clkinv|inv|dlclkp|sdlclkp)_\d+$} [[$inst getMaster] getName]]
}

# Nets driven by the clock cells that net drives.
proc child_nets {net} {
    set children {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![clock_cell $inst]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend children [$out getNet] }
        }
    }
    return $children
}

# Registers' clock pins (CLK) on net, clock cells left out.
proc register_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {[clock_cell [$iterm getInst]]} continue
        lappend pins $iterm
    }
    return $pins
}

# Leaf nets below net: nets that drive no clock cell.
proc leaf_nets {net} {
    set leaves {}
    foreach child [child_nets $net] {
        if {[llength [child_nets $child]] == 0} {
            lappend leaves $child
        } else {
            lappend leaves {*}[leaf_nets $child]
        }
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# ----------------------------------------------------------------------------
# Registers above the leaves of the clk_core tree
# ----------------------------------------------------------------------------
set root [[$block findBTerm clk_core] getNet]
set pending [list $root]
set seen {}
set moves {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set children [child_nets $net]
    lappend pending {*}$children
    if {![llength $children]} continue
    foreach pin [register_clock_pins $net] {
        set best "NULL"
        foreach leaf [leaf_nets $net] {
            set driver [driver_of $leaf]
            if {$driver eq "NULL"} continue
            set reach [distance [$pin getInst] $driver]
            if {$best eq "NULL" || $reach < $best_reach} { set best $leaf; set best_reach $reach }
        }
        if {$best ne "NULL"} { lappend moves [list $pin $net $best $best_reach] }
    }
}

set report [open $report_dir/skew_eco.rpt w]
puts $report "clock nets of clk_core   [dict size $seen]"
puts $report "registers above leaves   [llength $moves]"
if {![llength $moves]} {
    close $report
    puts "skew_eco: no register hangs above the leaves of the clk_core tree"
    exit 5
}

# ----------------------------------------------------------------------------
# Moves, new guides
# ----------------------------------------------------------------------------
global_route -start_incremental
set cleared {}
foreach move $moves {
    lassign $move pin from to reach
    set inst [$pin getInst]
    $pin disconnect
    $pin connect $to
    puts $report [format "%s/CLK  from %s  to %s  driver %.1f um away" [$inst getName] \
        [$from getName] [$to getName] [expr {$reach / 1000.0}]]
    puts "skew_eco: [$inst getName]/CLK moved from [$from getName] to [$to getName]"
    dict set cleared [$from getName] $from
    dict set cleared [$to getName] $to
}
# The ECO's convention: every route lays the non-default-rule trunks afresh,
# since the router breaks those that it reads back (flow/scripts/eco.tcl).
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { dict set cleared [$net getName] $net }
}
dict for {name net} $cleared {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $report "nets that lose their wires [dict size $cleared]"
close $report
global_route -end_incremental
write_db $::env(ODB_OUT)
