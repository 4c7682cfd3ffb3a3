# ----------------------------------------------------------------------------
# annotation.tcl  Extracted parasitics read back in full
# ----------------------------------------------------------------------------
# Sourced by check_endpoint_slack.tcl and check_clock_skew.tcl after read_spef.
#
# A net that shares its name with an instance loses its internal nodes in the
# SPEF reader, so a driver left without parasitics fails if anything reads it.
# Drivers that nothing reads (unread ports, tie outputs and SRAM outputs left
# open: 784 of them on run 010) have no wire to extract and are counted apart.
# A line that names no pin or port fails the check.
proc check_annotation {who} {
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::redirectStringEnd]
    set unread 0
    set missing {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found 0 } $name]} continue
        if {[regexp {^Found [0-9]+ unannotated drivers} $name]} continue
        if {[regexp {^Found [0-9]+ partially} $name]} {
            error "$who: incomplete extraction, $name"
        }
        set block [ord::get_db_block]
        set db_net NULL
        if {[llength [get_pins -quiet $name]] == 1} {
            set db_net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        } elseif {[llength [get_ports -quiet $name]] == 1} {
            set db_net [[$block findBTerm $name] getNet]
        } else {
            error "$who: unparsed annotation line '$name'"
        }
        set loads 0
        if {$db_net ne "NULL" && $db_net ne ""} {
            foreach iterm [$db_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            foreach bterm [$db_net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { incr loads } }
        }
        if {$loads} { lappend missing $name } else { incr unread }
    }
    if {[llength $missing]} {
        error "$who: incomplete extraction, [llength $missing] drivers with loads\
            have no parasitics, first [lindex $missing 0]"
    }
    puts "$who: $unread drivers that nothing reads have no parasitics"
}
