.. ---------------------------------------------------------------------------
.. 016_signoff.rst  make signoff on the fitted RC, trunk tree and shadows
.. ---------------------------------------------------------------------------

==========================================================
Run 016: make signoff on the fitted RC, trunk and shadows
==========================================================

1 Run
=====

``make signoff ECO_REPAIR=0`` ran from an empty build folder on commit dcdb51f,
on eight threads (the router on its twelve). It is the first full run with
the per-corner fitted wire RC from placement on, the trunk-and-taps clock
tree, the estimator in the symbol-B channel and the configuration shadows in
the register file (runs 014 and 015). The ECO stage passed the routed
database on unrepaired, since an ECO route still costs a full route.

While the route ran, ``make clock_picture`` was started in the same build
folder. Its rule then named ``cts.odb`` as a prerequisite, so make rebuilt
synthesis, floorplan, power grid, global placement and placement on the newer
commit 1913e11 before it was stopped in the clock tree. Run 016's own
``floorplan.odb`` and ``place.odb`` were overwritten; its tree, global route
and all later databases were not. The picture rules now run no stage. The
figures below for placement were read from run 016's logs before that.

2 Stages
========

=======================  =========  =========  ===============  ===================
Stage                    WNS (ns)   TNS (ns)   Hold (ns)        Notes
=======================  =========  =========  ===============  ===================
synthesis                --         --         --               80,274 cells
floorplan                --         --         --               46.25% utilization
placement, repair        -0.362     -55.4      --               19,802 buffers
clock tree, before       -0.531     -7.708     -0.303 ss        62 setup, 43 hold
clock tree, repaired     -0.328     -3.483     +0.050 ff        26 setup
global route, before     -1.132     -44.614    +0.051 ff        171 setup
global route, final      -1.108     -67.039    -0.032 ff        212 setup, 2 hold
=======================  =========  =========  ===============  ===================

Placement's ``repair_design`` put in 19,802 buffers, against 26,416 in run
014 on the same wire RC: the configuration registers no longer send their
outputs back to the read multiplexer.

Global route converged with no overflow after 13 of its 50 extra passes, in
3 min 17 s, where run 014c had failed with 326. Its antenna repair at a 10%
ratio margin put in 1,378 diodes in five iterations (1,058, 173, 89, 46 and
12) and left no antenna net, against 17,302 diodes at a 50% margin in run
011.

3 Clock tree
============

The trunk had seven segments and nine taps. The roots' balance took the taps
from 2.44 to 6.35 ns to within 0.15 ns of the engine tree's 6.35 ns in six
rounds, and the leaf trim put in 65 delay cells in three rounds. The clock
pins' arrivals are listed below (``cts_clocks.rpt`` and ``grt_clocks.rpt``).

======================  ======  ==========  ==========  ==========  ===========
Stage                   Corner  Min (ns)    Mean (ns)   Max (ns)    Spread (ns)
======================  ======  ==========  ==========  ==========  ===========
clock tree              ss      6.113       6.308       7.021       0.908
clock tree              ff      2.231       2.323       2.567       0.336
global route            ss      7.137       7.339       7.918       0.782
global route            ff      2.616       2.696       2.919       0.303
======================  ======  ==========  ==========  ==========  ===========

The latest registers after the tree were SRAM read registers on the far
edges of the symbol-B macros, at 7.02 ns: their tap sits in the channel
between the macros, and its tree reaches them through ``clkbuf_2_3_0`` with a
0.37 pF load and a 0.56 ns slew. A probe moved the seven clock buffers that
stood more than 150 um from their registers' centre to it; the latest
register then came at 7.05 ns, so that was not the cause. A side run with
three taps a column, one for each third of the core's height, balanced its 17
roots to a mean of 7.3 ns, 1 ns later than one tap a column, since the taps'
long stubs loaded the trunk, and its leaf spread (0.52 ns) was no better; it
was not kept. A third probe, on run 017's tree, hung every leaf that the trim
found late on the input net of its parent buffer: the 208 leaves so moved
loaded two upper nets of ``clk_tap_0``, and the spread rose to 2.06 ns. The
clock picture is ``doc/images/cecina_tcr_clock.png``, and the placement
picture ``doc/images/cecina_tcr_placed.png`` is run 016's, from the rebuilt
placement.

4 Setup at global route
=======================

Of the 212 setup endpoints at global route, the causes were as listed below.

====================================================  =========  ==========
Start to end                                          Endpoints  Worst (ns)
====================================================  =========  ==========
``u_apb_core.reg_wdata`` to configuration fields      165        -1.108
``u_engine1.u_llr.bypass_q`` to ``path_sum_q``        31         -1.077
``u_regs.write_*`` enables to their fields            6          -0.521
``u_decoder.half_index`` to ``sym_p0_addr``           9          -0.056
other                                                 1          -0.083
====================================================  =========  ==========

The write data ran 4.3 mm to ``carr_freq`` through 45 repeaters. The path is
two cycles in the design, since the core port holds ``reg_wdata`` from the
strobe until its next access and a field loads it under a registered enable,
so the constraints now say so. The write enables have one cycle each way and
now stand half way to their fields. The LLR path sum was seven ``maj3``
stages (5.0 ns) behind 3.5 ns of wire, and the LLR unit is now mapped by the
classic delay mapper. These changes are commit 1913e11, tried in run 017.

5 Route
=======

Detailed route on twelve threads reached no marker after 15 iterations
(72,309 after iteration 0, 5,879 after iteration 3, 201 after 8, 30 after
12, none after 14), where run 011 had stopped at 15 with 64. The antenna
check then found 56 nets; one round put in 147 diodes at a 10% ratio margin,
and the second route went from 1,892 violations to none in seven iterations
and left no antenna net (``route.rpt``). The stage took 2 h 20 min (8,410 s),
and the signal wire is 5.98 m long, against 7.12 m in run 011.

The final stage's own timing on the extracted block, with the constraints of
commit 1913e11 (the two-cycle write data), is listed below.

=======  ======  ==========  ==========  =========
Corner   Check   WNS (ns)    TNS (ns)    Failing
=======  ======  ==========  ==========  =========
ss       setup   -0.737      -6.169      16
ss       hold    +0.250      0
ff       setup   +4.563      0
ff       hold    -0.020      -0.074      8
=======  ======  ==========  ==========  =========

6 Sign-off
==========

The whole ``signoff run signoff/cecina_tcr.toml -j 8 --record`` took 78
minutes (the DRC deck to 4,648 s) and gave **SIGNOFF FAIL**: 22 checks passed
and seven failed (``runs/reports/016_signoff.txt``, ``runs/signoff.csv``). Its
results by class are listed below.

=============  =========================================================================
Check          Result
=============  =========================================================================
routing,       every item passes; each check fails only on its row of
antenna, drc,  ``signoff/pending`` from run 011, which nothing fails under any more
lvs
slack          setup -0.737 ns at ss in func, 16 endpoints, all
               ``u_engine1.u_llr.bypass_q`` to ``path_sum_q``; hold -0.020 ns at ff in
               func on 8 scan links; hold in scan_shift -0.015, -0.116 and -0.102 ns
               at ss, tt and ff, ``paddr`` and ``pwdata`` to ``u_apb.request_addr``;
               outputs met, where run 011 missed by 0.925 ns
clocks         clock-pin slew 444 ps at tt on ``sym_lo_a.p1_rdata[14]``, 125 of 22,097
               pins over 150 ps; port registers within their limit (run 011: 0.882 ns)
electrical     39 pins over the slew limit at ss, worst 1.014 ns at
               ``u_engine1.forward_gamma_10[0]`` (run 011: 7,602, worst 3.43 ns);
               capacitance met
=============  =========================================================================

Coverage, mutants (28 of 30, 19 of 20 in control), the bench, gate
simulation, equivalence, crossings, IR drop and power (106.8 mW) pass. The
sign-off's own synthesis count and the equivalence check read
``build/flow/synth.v``, which the stray rebuild of section 1 had replaced by
commit 1913e11's netlist (85,404 cells) of the same RTL; run 016's own
synthesis gave 80,274 cells. Before ``flow-checks`` ran, run 016's
``floorplan.odb`` and ``place.odb`` were rebuilt from commit dcdb51f in a
worktree on eight threads, with the same repair counts to the cell (19,802
buffers, 3,167 resized), and copied back.

7 Flow checks
==============

``flow-checks`` ran on the final database after the sign-off, with the
rebuilt placement and floorplan. Its verdicts are listed below.

==============  ======  =================================================================
Check           Result  Figure
==============  ======  =================================================================
utilization     pass    46.23% at the floorplan; placed 36.9% of the core less macros
                        and halos, 50.5% in the decoder core (limit 68%)
scan chains     pass    8 chains of 2,762 to 2,763 flops, spread 0.0%
skew, tree      fail    0.908 ns at ss (6.113 to 7.021 ns), 0.351 ns at ff
skew, final     fail    0.853 ns at ss (6.170 to 7.022 ns; pairs 0.692 ns), 0.406 ns at ff
RC fit          fail    met1 -2.1%, met2 -3.6%, met3 +13.0%, met4 +12.6% at ss; the
                        timer's total +23.8% at ss and +24.8% at ff; 28 of the 500 worst
                        path delays beyond 10%, worst +12.6%
margins         fail    placement 151 endpoints better (most +1.317 ns at
                        ``u_output.byte_index[6]``), tree 31 (+0.460 ns), global route
                        8 (+0.122 ns), against margins of 0.45, 0.60 and 0.10 ns
==============  ======  =================================================================

The scan flush passed all eight chains of the final netlist and the
four-state check passed. Against run 011 (skew 2.209 ns, RC 26 to 36% low,
margins failing on 485 to 497 endpoints by up to 5.55 ns), the fitted table
and the trunk brought each figure near its limit. The fitted table of this run
(met3 and met4 5 to 9% lighter than run 011's) and margins set from these
differences are the inputs of the next run.

8 ECO on the routed block
=========================

The ECO stage of commit be6c598 ran by hand on run 016's ``route.odb`` in a
folder of its own, on six threads. Extraction took 2 minutes and the repair
4 minutes: it fixed 44 slew violations (37 resized, 3 buffers), took setup
from -0.737 to -0.445 ns (14 endpoints left, all the LLR path sums of engine
1 that run 017's mapping removes) and hold to +0.051 ns with 45 delay
cells, while 108,941 cells stayed in place. 469 nets went to the router
without wires. Its pin access took 10 minutes, and iteration 0 counted 1,400
violations, against 115,227 in run 012, and iteration 1 439, each in about
4.5 minutes. In iteration 2 the router stopped with DRT-1231 on
``u_front_end.u_nco.mix_i[6]``'s reset pin, a flop that had not moved; the
stage cleared six nets, and a second session routed from 1,417 violations to
none in seven iterations and left no antenna net. The ECO route took 48
minutes in all (``runs/reports/016_eco.rpt``).

The ECO'd block was finished (fill, extraction, GDS) and signed off by hand in
a folder of its own, without the bench, coverage, mutants and gate
simulation, which do not change with it. Its results are listed below
against run 016's.

==============================  ==============================  ==============================
Item                            Run 016, routed                 After the ECO
==============================  ==============================  ==============================
setup, func, ss                 -0.737 ns, 16 endpoints         -0.709 ns, 18 endpoints
hold, func, ff                  -0.020 ns, 8 endpoints          met
hold, scan_shift, tt            -0.116 ns, 43 endpoints         -0.184 ns, 43 endpoints
slew pins over at ss            39, worst 1.014 ns              45, worst 0.971 ns
clock-pin slew at tt            444 ps, 125 pins                444 ps, 125 pins
routing, LVS                    clean                           3 opens and 6 min-area errors
                                                                on ``clk_trunk_0``, ``_1`` and
                                                                ``_4``
==============================  ==============================  ==============================

The repair's own figures (-0.445 ns, hold met, no slew pin) did not hold on
the new extraction: the resizer times the nets that it changed on wire-load
models (EST-0027), and the new slew pins lie in cells beside the ones it
mended. Hold in scan_shift got worse, since the repair times ``flow.sdc``
only. Worst, three of the clock trunk's segments, which carry the
non-default rule of twice the width and spacing, were among the nets that
the incremental global route cleared, and the router left them open without
a marker. The ECO stage is therefore not yet usable on this block: it must
keep the trunk's wires, and its repair must be judged on a new extraction.
