# ----------------------------------------------------------------------------
# check_views_liberty.tcl  Port timing of the block or of its model
# ----------------------------------------------------------------------------
# Run as: openroad -exit scripts/check_views_liberty.tcl with ROLE=block
# (ODB_IN, CORNER, SPEF, MODEL_SDC), or as: sta -exit ... with ROLE=model
# (LIB, WRAPPER, CLOCKS, PAIRS); both write TABLE_OUT.
#
# Both sides are timed with the same port constraints: 0 ns from each clock's
# source edge, no clock uncertainty, no driving cell, the same load and
# propagated clocks, so that their slacks differ only by the model's error.
set load_pf 0.010
set excluded {clk_core pclk test_mode scan_en rst_n presetn}
set role $::env(ROLE)
set unread {}

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# Port slacks come from the timer's required times, since a path search
# filtered by startpoint takes minutes a port on the whole block.
proc slack {port property} {
    set value [get_property [get_ports $port] $property]
    if {$value eq "" || [string match -nocase *inf* $value] || abs($value) > 1e6} { return none }
    return [format %.4f $value]
}

proc measure {pairs out} {
    sta::worst_slack_cmd max
    set table [open $out.part w]
    foreach {port direction clock} $pairs {
        foreach check {setup hold} side {max min} {
            foreach edge {rise fall} {
                puts $table [join [list $port $clock $check $edge [slack $port slack_${side}_$edge]] \t]
            }
        }
    }
    close $table
    file rename -force $out.part $out
}

proc zero_delays {pairs} {
    foreach {port direction clock} $pairs {
        if {$direction eq "input"} {
            set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
        } else {
            set_output_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
        }
    }
}

# Data ports, less the excluded ones and inputs that nothing reads.
proc data_ports {} {
    set found {}
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {[get_full_name $port] in $::excluded || $direction ni {input output}} continue
        set net [get_nets -quiet [get_full_name $port]]
        if {$direction eq "input" && [llength $net] && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend ::unread [get_full_name $port]
            continue
        }
        lappend found $port
    }
    return $found
}

# ----------------------------------------------------------------------------
# Block: the final database at one corner
# ----------------------------------------------------------------------------
if {$role eq "block"} {
    source flow/settings.tcl
    set_thread_count 1
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(CORNER).lib
    foreach master $sram_masters {
        read_liberty $::env(KIT_DIR)/$master.lib
    }
    read_db $::env(ODB_IN)

    # The SDC's input delays are kept for their clocks, at 0 ns from the
    # clock's source, since the model's arcs start at the clock port; its
    # output delays are dropped, and each output is timed from the clock
    # that launches it.
    set file [open $::env(MODEL_SDC)]
    set text [read $file]
    close $file
    if {![regsub -line {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $text "" text]} {
        error "check_views_liberty: $::env(MODEL_SDC) does not source /opt/signoff/sdc.tcl"
    }
    proc at_mean_arrival {clock} { list -clock $clock }
    rename set_input_delay sdc_set_input_delay
    rename set_output_delay sdc_set_output_delay
    set input_clock {}
    proc set_input_delay {args} {
        set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
        foreach port [lindex $args end] {
            if {[catch {get_full_name $port} name]} { set name $port }
            dict set ::input_clock $name $clock
        }
    }
    proc set_output_delay {args} {}
    set local [file join [file dirname $::env(TABLE_OUT)] block_$::env(CORNER).sdc]
    set file [open $local w]
    puts $file $text
    close $file
    read_sdc $local
    rename set_input_delay {}
    rename set_output_delay {}
    rename sdc_set_input_delay set_input_delay
    rename sdc_set_output_delay set_output_delay

    set_propagated_clock [all_clocks]
    set_clock_uncertainty 0.0 [all_clocks]
    set_load $load_pf [all_outputs]
    set pairs {}
    foreach port [data_ports] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            if {![dict exists $input_clock $name]} { error "check_views_liberty: the SDC gives $name no input delay" }
            lappend pairs $name input [dict get $input_clock $name]
        } else {
            foreach clock [all_clocks] { set_output_delay 0.0 -clock $clock -add_delay $port }
        }
    }
    zero_delays $pairs

    read_spef $::env(SPEF)
    source scripts/annotation.tcl
    check_annotation check_views_liberty

    # The clocks that launch each output.
    set launched {}
    foreach port [data_ports] {
        if {[get_property $port direction] ne "output"} continue
        set clocks {}
        foreach end [find_timing_paths -to $port -path_delay max -group_path_count 20 -endpoint_path_count 20] {
            set launch [sta::get_property $end startpoint_clock]
            if {$launch ne "NULL" && $launch ne ""} { lappend clocks [get_name $launch] }
        }
        foreach clock [lsort -unique $clocks] { lappend launched [get_full_name $port] output $clock }
    }
    unset_output_delay [all_outputs]
    zero_delays $launched
    lappend pairs {*}$launched

    set header [open $::env(TABLE_OUT).clocks w]
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        if {[llength $sources] != 1} { error "check_views_liberty: clock [get_name $clock] has no single source" }
        puts $header [join [list [get_name $clock] [ns [$clock period]] [get_full_name [lindex $sources 0]]] \t]
    }
    close $header
    set pair_file [open $::env(TABLE_OUT).pairs w]
    foreach {port direction clock} $pairs { puts $pair_file [join [list $port $direction $clock] \t] }
    close $pair_file

    # write_timing_model writes its arcs without the SDC's derates, so the
    # block is timed both ways and the model is held to the underated table.
    measure $pairs $::env(TABLE_OUT).derated
    unset_timing_derate
    measure $pairs $::env(TABLE_OUT)
    puts "check_views_liberty: [expr {[llength $pairs] / 3}] port and clock pairs timed at $::env(CORNER),\
        unread inputs left out: [join [lsort -unique $::unread] {, }]"
    exit 0
}

# ----------------------------------------------------------------------------
# Model: the Liberty cell in a wrapper
# ----------------------------------------------------------------------------
read_liberty $::env(LIB)
read_verilog $::env(WRAPPER)
link_design views_model_top

set file [open $::env(CLOCKS)]
foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line \t] name period source
    create_clock -name $name -period $period [get_ports $source]
}
close $file
# With ideal clocks the timer takes the model's own clock insertion out of
# its arcs, so the clocks are propagated as on the block.
set_propagated_clock [all_clocks]
set_load $load_pf [all_outputs]

set pairs {}
set file [open $::env(PAIRS)]
foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line \t] port direction clock
    if {[llength [get_ports -quiet $port]] != 1} { error "check_views_liberty: the model has no port $port" }
    lappend pairs $port $direction $clock
}
close $file
zero_delays $pairs
measure $pairs $::env(TABLE_OUT)

# The same with the block's own OCV derates applied to the model's cell
# delays, as a top would apply them, for the notes.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
measure $pairs $::env(TABLE_OUT).derated
puts "check_views_liberty: [expr {[llength $pairs] / 3}] port and clock pairs timed on $::env(LIB)"
