# ----------------------------------------------------------------------------
# check_views_sdc.tcl  Shipped mode SDC read on the final database
# ----------------------------------------------------------------------------
# Run as: openroad -exit scripts/check_views_sdc.tcl with ODB_IN, MODE and SDC.
set name check_views_sdc_$::env(MODE)
set failures {}

proc stop {reason} {
    puts "$::name: FAIL cannot run: $reason"
    exit 1
}

if {![file isfile $::env(SDC)]} { stop "$::env(SDC) is missing" }
if {[catch {
    source flow/settings.tcl
    set_thread_count 1
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_slow.lib
    foreach master $sram_masters {
        read_liberty $::env(KIT_DIR)/$master.lib
    }
    read_db $::env(ODB_IN)
} message]} { stop $message }

# ----------------------------------------------------------------------------
# Read and check_setup
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
utl::teeStringBegin
set status [catch {read_sdc $::env(SDC)} message]
set text [utl::teeStringEnd]
if {$status} {
    lappend failures "read_sdc: $message"
}
foreach line [split $text "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
        lappend failures "read_sdc: [string trim $line]"
    }
}
set_propagated_clock [all_clocks]

utl::teeStringBegin
check_setup -verbose
set text [utl::teeStringEnd]
foreach line [split $text "\n"] {
    if {[regexp -nocase {warning|unconstrained|no clock|missing|multiple clocks} $line]} {
        lappend failures "check_setup: [string trim $line]"
    }
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach failure [lrange $failures 0 19] { puts "error: $failure" }
if {[llength $failures]} {
    puts "$name: FAIL [llength $failures] faults, first [lindex $failures 0]"
    exit 1
}
puts "$name: PASS read cleanly, check_setup clean, clocks [join $clocks {, }]"
