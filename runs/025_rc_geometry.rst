.. ---------------------------------------------------------------------------
.. 025_rc_geometry.rst  Probe of the global-route estimate's geometry
.. ---------------------------------------------------------------------------

========================================================================
Run 025: what the global-route estimate lays, and a table fitted to it
========================================================================

1 Run
=====

``make route`` ran commit 5f481d9 (the flow of run 024) from an empty build
folder on a new machine, at the flow's thread counts. Placement, the clock
tree and global route gave reports equal to run 021's and run 024's
(``cts_timing.rpt`` and ``grt_timing.rpt`` to the digit); detailed route
ended with no marker after 56 minutes. The probes below were run on its
``grt.odb`` and ``route.odb`` outside make, on three to twelve threads, while
nothing else that they read was changing. Nothing was routed again.

2 Gcells
========

Global route's guides are all 6.9 um wide, fifteen met2 pitches. A gcell grid
of 3.45 um written into the database before ``global_route`` changed nothing
in the router's log: the router takes its gcells from the tracks, and this
OpenROAD has no option for their size. A finer grid, which would shorten the
estimate's wire from each pin to its gcell's centre, is therefore not
available without changing the tracks, which the detailed router uses.

3 Which rows the estimate reads
===============================

``estimate_parasitics -global_routing`` was run on ``grt.odb`` with one row of
``flow/rc/layer_rc.tcl`` doubled at a time. The timer's total wire
capacitance at ss was 1,381.5 pF; doubling li1 changed nothing, and doubling
met1, met2, met3 and met4 added 593.5, 318.1, 419.6 and 50.3 pF, which sum to
the total. The RC check had taken a layer's estimate as its guide length less
one gcell a run, times the table: 341.6, 314.9, 419.4 and 50.0 pF. The
difference, 252 pF, is all on met1: the estimate lays the wire from each pin
to its gcell's centre on the layer above the cells' li1 pins, 1,419,000 um in
all, 42% of the estimate's met1 length. Setting a row's capacitance to zero
instead of doubling it gave shares that summed to 55% of the total: a zero is
not taken as such.

4 The RC check on the estimate's own shares
===========================================

``check_endpoint_slack.tcl`` now writes each layer's share (doubling, as
above) at global route, and ``check_rc_fit.py`` compares those shares with
the extraction. On this block, against OpenRCX of ``route.odb`` (112,601
nets, before the ECO), the table of run 024 gives
(``runs/reports/025_layer_shares.txt``, ``025_rc_fit_run024_table.rpt``):

======  ==========  ==========  ==========  ==============
Layer   ss GR (pF)  ss RCX      ss diff.    guides alone
======  ==========  ==========  ==========  ==============
met1    593.5       375.0       +58.3%      341.6
met2    318.1       329.3       -3.4%       314.9
met3    419.6       413.8       +1.4%       419.4
met4    50.3        45.2        +11.4%      50.0
total   1,381.5     1,189.3     +16.2%
======  ==========  ==========  ==========  ==============

At ff met1 is +58.5%, met4 +11.1% and the total +17.9%. Path delays on the
500 worst endpoints were at most +9.4% (0 beyond 10%; against the routed
block before the ECO, where run 024's check against the final block had one
at +10.6%). The table that runs 018 to 024 carried thus misses by 58% on met1,
not by 9%, and the total's excess is that met1 wire.

5 A table fitted to the estimate's geometry
===========================================

The check also writes a second fit: per layer, the extracted capacitance
(routed length times the routed-length fit) and resistance over the
estimate's own length on that layer (its share over the table's value). On
this block that gives met1 1.1214e-04 pF/um at ss, 0.63 times the 1.7933e-04
of a micron of routed met1, and met2, met3 and met4 within -8% to +5% of
their routed-length values. Timed in-sample on the same ``grt.odb``, that
table gave every layer within 0.1%, the total -2.2% at ss and -1.5% at ff,
and path delays from the 500 worst endpoints at most +4.7%, the worst
``u_front_end.u_nco.product_qs[12]``: the check passed
(``runs/reports/025_rc_fit_fitted_table.rpt``).

The same global route had 0.19 to 0.85 ns more setup slack on the new table
at those 500 endpoints (median 0.45 ns; largest at
``u_decoder.u_tail.tail_beta0[32]``), since the old table was pessimistic.

6 What followed
===============

Commit f4c2dbe takes the geometry fit's metal rows into
``flow/rc/layer_rc.tcl`` for global route and after, keeps run 016's
routed-length fit for the estimates before routing (placement and the tree
lay Steiner trees without gcells, and this block's routed-length fit moves
their means by under 1%), and raises the global-route stage margin from
1.10 ns to 1.95 ns: run 024's largest difference, 1.061 ns, plus the largest
rise, 0.850 ns. Run 026 is the whole flow on that commit.
