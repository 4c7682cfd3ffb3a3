# ----------------------------------------------------------------------------
# route.tcl  Detailed route and antenna repair
# ----------------------------------------------------------------------------
set start [clock seconds]
set ::clock_tree_built 1
source flow/scripts/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set report_dir $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router takes twelve threads, since it is most of the run and nothing
# else runs beside it. Its result changes with the count, so the count is fixed.
set_thread_count 12
# A first pass (ROUTE_KEEP_MARKERS=1) stops the router after 3 iterations
# and keeps what it has, so that the rest of the flow can show every miss.
set keep_markers [expr {[info exists ::env(ROUTE_KEEP_MARKERS)] && $::env(ROUTE_KEEP_MARKERS)}]
# Run 011's route stopped after 15 iterations with 64 markers left, still
# falling by about 10 an iteration, so the route now runs to
# route_end_iteration; the later iterations work only where markers remain.
set end_iteration [expr {$keep_markers ? 3 : $route_end_iteration}]
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $end_iteration -verbose 1
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]

# Nets that the router took up to higher layers can break the antenna rule
# again. They get diodes and another route, in antenna_rounds rounds. Each
# round reroutes for about 35 minutes (run 010, whose three rounds took 963
# diodes). Run 011 ran none and left 266 nets to sign-off's antenna check,
# though global route had put in 17,302 diodes at a 50% ratio margin; global
# route now repairs at a 10% margin and what the router built gets one round
# of its own.
set antenna_rounds 1
for {set round 1} {$round <= $antenna_rounds && $antennas > 0 && !$keep_markers} {incr round} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
    global_connect
    detailed_route -output_drc $report_dir/route_drc_$round.rpt -droute_end_iter $end_iteration -verbose 1
    set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
}
set markers [drt::detailed_route_num_drvs]

# An unclean result is kept as well and the stage passes with a warning, so
# that the rest of the flow and sign-off run on it; the sign-off checks of
# routing, antennas and DRC then fail on what remains.
write_db $::env(ODB_OUT)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
report_wire_length -net * -detailed_route -file $report_dir/route_wires.txt
set length 0.0
set file [open $report_dir/route_wires.txt]
foreach line [lrange [split [read $file] "\n"] 1 end] {
    if {[llength $line] >= 3} { set length [expr {$length + [lindex $line 2]}] }
}
close $file

set file [open $report_dir/route.rpt w]
puts $file [format "%-24s %12d"   "DRC markers"          $markers]
puts $file [format "%-24s %12d"   "antenna nets"         $antennas]
puts $file [format "%-24s %12.0f" "wire length (um)"     $length]
puts $file [format "%-24s %12d"   "runtime (s)"          [expr {[clock seconds] - $start}]]
close $file

if {$markers > 0 || $antennas > 0} {
    puts "route: WARNING $markers DRC markers and $antennas antenna nets remain"
}
