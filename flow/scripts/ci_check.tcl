# ----------------------------------------------------------------------------
# ci_check.tcl  Constraints, macros and supplies on the placed block
# ----------------------------------------------------------------------------
source flow/scripts/load.tcl
set failures {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
utl::teeStringBegin
set status [catch {read_sdc $::env(CHECK_SDC)} message]
set text [utl::teeStringEnd]
if {$status} {
    lappend failures "sdc: $message"
}
foreach line [split $text "\n"] {
    if {[regexp {WARNING STA.*(not found|matched nothing|no match)} $line]} {
        lappend failures "sdc: $line"
    }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and other gaps in the constraints
# ----------------------------------------------------------------------------
utl::teeStringBegin
check_setup -verbose
set text [utl::teeStringEnd]
foreach line [split $text "\n"] {
    if {[regexp -nocase {warning|unconstrained|no clock|missing} $line]} {
        lappend failures "check_setup: $line"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax]
            && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            lappend failures "macro $name lies over row [$row getName]"
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VPWR VGND}} {
            incr floating
            if {$floating <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VPWR or VGND"
            }
        }
    }
}
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid: $net $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
    puts "CI-FAIL $failure"
}
if {$floating > 10} {
    puts "CI-FAIL [expr {$floating - 10}] more supply pins off the grid"
}
if {[llength $failures]} {
    puts "ci_check: [llength $failures] failures with $::env(CHECK_SDC)"
    exit 1
}
puts "ci_check: clean with $::env(CHECK_SDC)"
