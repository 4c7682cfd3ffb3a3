.. ---------------------------------------------------------------------------
.. 021_signoff.rst  make signoff with the reworked tree stage and the ECO
.. ---------------------------------------------------------------------------

===================================================================
Run 021: make signoff with the reworked tree stage and the ECO stage
===================================================================

1 Run
=====

``make signoff`` ran from an empty build folder in a fresh clone of commit
6365671, on eight threads (the router on twelve, the ECO on ten), with the
ECO stage on (``ECO_REPAIR=1``, the default). It is the first full run with
the tree stage's changes after run 018 and with the ECO stage of commits
064f6b6 and 0f4b2a9 (slew by driver sizing alone to the limit less 10%, two
antenna rounds, no leaf splits). The commits after 6365671 touch documents
and records only.

The flow took 2 h 3 min from the kit set-up to GDS: synthesis and the
floorplan 2 minutes, global placement 3, placement 2, the tree 12, global
route 10.5, detailed route 58 (3,446 s), the ECO 32 (its route 1,815 s) and
the final stage 2. The sign-off command took 31 minutes, the longest check
DRC at 1,872 s.

2 Tree trials
=============

The tree stage's changes were tried first on run 018's placement, each as
the whole ``cts.tcl`` on eight threads; the figures are the sink skew of
``check_clock_skew.tcl`` at the stage (placement parasitics), and a probe,
not part of the flow, of the slew at every clock pin at ss. Flow document,
section 12.2, gives the causes.

=====  ====================================================  ==============  =========  =========  ===============
Trial  Tree stage                                            ss arrivals     ss skew    ff skew    Clock pins over
                                                             (ns)            (ns)       (ns)       200 ps at ss
=====  ====================================================  ==============  =========  =========  ===============
018    run 018's own                                         5.912 to 6.528  0.615      0.345      85
1      wide leaves split, siblings fed by their own parent,  5.013 to 5.541  0.528      --         0
       trunk loads re-hung
2      siblings of the nearest leaf or pairs, leaf trim      5.064 to 5.590  0.526      0.262      0
       against the upper quartile (e04c99b)
3      and the branch trim                                   5.233 to 5.707  0.474      0.221      0
4      and the delay cell nearest the need (6365671)         5.174 to 5.538  0.364      0.172      0
=====  ====================================================  ==============  =========  =========  ===============

Trial 1's database was not kept; its figures are the probe's, which gives
the same skew as the check on the other four. Run 021's synthesis, floorplan
and placement came out as run 018's, and its tree stage wrote the same timing
and clock reports as trial 4, to the last digit.

3 Stages
========

The stage reports give the figures below (``runs/reports/021_*``).

=======================  =========  =========  ===============  ================================
Stage                    WNS (ns)   TNS (ns)   Hold (ns)        Notes
=======================  =========  =========  ===============  ================================
clock tree, before       +0.075     0          -0.340 ss        24 hold endpoints
clock tree, repaired     +0.390     0          +0.042 ff        spread 0.364 ns at ss (run 018:
                                                                0.521 ns)
global route, before     -0.241     -1.405     -0.071 ff        16 setup, 4 hold
global route, final      -0.071     -0.101     -0.040 ff        3 setup, 2 hold; spread 0.504
                                                                ns at ss (run 018: 0.621 ns)
ECO, before repair       +0.284     0          -0.217 ff        50 hold endpoints, 80 slew or
                                                                load pins
final, extracted         +0.308     0          +0.051 ff        flow.sdc; spread 0.598 ns at ss
=======================  =========  =========  ===============  ================================

The tree stage re-hung the engine clock gate and one tap on the trunk
segments at their new x, split 13 wide leaf nets with 16 new drivers (8 fed
by a pair), put in 118 branch delay cells at heights 2 to 6 and 730 leaf delay
cells in three rounds, and brought ``clk_core``'s mean insertion at ss to
5.35 ns (run 018: 6.09 ns). Global route converged with no overflow after 13
of its 50 extra passes and put in 1,597 diodes; its root balance found the
roots between 5.55 and 6.05 ns on its own parasitics and its leaf trim put in
317 cells. Detailed route reached no marker after 18 iterations in 58
minutes; an antenna round of 212 diodes and a second route left no marker
and 5 antenna nets.

The ECO found no setup endpoint, 50 hold endpoints under its margins (the
APB inputs' margin is 0.3 ns) and 80 slew or load pins. It sized 154 drivers up,
which left 8 pins over its target of 0.675 ns whose drivers had no larger
size, put in 16 hold buffers, and routed 831 nets, 7 of them the trunk's, in
one session to no marker. Its check after the route found 10
antenna nets, and its two rounds took them to 2 and then to 1 (``runs/reports/021_eco.rpt``).

4 Sign-off
==========

The whole ``signoff run`` gave **SIGNOFF FAIL** with 24 checks passed
(``runs/reports/021_signoff.txt``, ``runs/signoff.csv``). The lock check was
not applicable in the clone, and its line is left out of the excerpt.

==========================  ==============================  ==============================
Item                        Run 019, after the ECO          Run 021
==========================  ==============================  ==============================
setup, every corner         met, +0.165 ns at ss            met, +0.308 ns at ss
hold, func                  -0.081 ns at ff, 4 endpoints    met
hold, scan_shift            -0.085 ns at tt, 2 scan links   -0.031 ns at ff, 16 endpoints
                                                            from ``u_apb`` into
                                                            ``u_apb_core``
slew pins at ss             14, worst 3.692 ns              5, worst 0.829 ns
capacitance                 1 pin, 203 fF                   met
clock-pin slew at tt        279 ps, 29 pins                 met (limit 150 ps)
antenna                     none                            1 net, at an SRAM address pin
parasitics, routing, DRC,   clean                           clean
LVS
==========================  ==============================  ==============================

``clocks`` and ``electrical`` also fail because their pending rows for
clock-pin slew and capacitance found nothing left to excuse; those rows are
removed from ``signoff/pending`` with this record. The items still open are
the following.

* **Antenna**: ``net3876`` on met4 at ``ext_hi.u_sram/addr1[0]``, side-area
  ratio 12,826 against 9,407. The ECO's rounds took the count down by one
  net a round at the end.
* **Slew**: 5 pins at ss, worst 0.829 ns (limit 0.75 ns), on
  ``sym_hi_a_p1_addr[7]``, which runs 376 um from ``u_decoder.cell750``, an
  ``o21ai_4`` with no larger size, to the buffer ``wire3225``. The next are
  0.783 ns in ``u_engine1.u_beta_acs``. Sizing alone cannot mend a driver
  at its largest size.
* **Hold in scan_shift**: -0.031 ns at ff on 16 endpoints of
  ``u_apb_core`` reached from ``u_apb``, the worst the scan link
  ``u_apb.prdata[16]`` to ``u_apb_core.response_rdata[16]`` SCD, also the
  crossing's data such as ``request_addr[9]`` to ``reg_addr[8]``. In test
  mode the APB registers' clock runs ahead of the ``clk_core`` mean on
  purpose (``cts_test_clock_lead``, 0.2 ns, for the APB inputs' hold), and
  the flow's SDC times neither these paths nor the shift paths, so no stage
  repairs them. In func the two clocks are asynchronous.

The bench (16 of 16), coverage, mutants (29 of 30, 19 of 20 in control),
gate simulation, equivalence, crossings, IR drop and power (108.6 mW) pass.
``make signoff`` took 2 h 49 min in all and ended with 4 of its 6 steps
passed: the sign-off and the flow checks failed, and the scan flush, the
four-state check, ``make views`` and ``views-check`` (12 of 12) passed.

5 Flow checks
=============

``flow-checks`` on the final database gave the verdicts below
(``runs/reports/021_flowchecks.txt``); the scan flush (8 of 8 chains) and the
four-state check pass on the final netlist.

==============  ======  =================================================================
Check           Result  Figure
==============  ======  =================================================================
utilization     pass    46.48% at the floorplan; 50.7% in the decoder core (limit 68%)
scan chains     pass    8 chains of 2,762 to 2,763 flops, spread 0.0%
skew, tree      pass    0.364 ns at ss (5.174 to 5.538 ns), 0.172 ns at ff (run 018:
                        0.615 and 0.345 ns)
skew, final     pass    0.598 ns at ss (5.437 to 6.035 ns; pairs 0.509 ns), 0.228 ns at
                        ff (run 018: 0.779 ns at ss, which failed)
RC fit          fail    met1 -9.1%, met2 -4.5%, met3 +1.5%, met4 +10.2% at ss (+10.0% at
                        ff); the timer's total +16.1% at ss and +17.8% at ff; 1 of the
                        500 worst path delays beyond 10%, +10.7% at
                        ``u_engine1.u_beta_acs.metric[22]``
margins         fail    placement 4 endpoints better, most +0.046 ns; tree 12, most
                        +0.187 ns; global route 28, most +0.563 ns, at ``u_output``
                        registers (``dec_data``, ``byte_index``) behind a hold delay
                        cell that the ECO put on the input ``dec_ready``
==============  ======  =================================================================

The final skew meets its limit for the first time, with 0.10 ns to spare.
The RC fit is as in run 018: the table's layers fit within 10% but met4,
0.2% over on a layer that carries 4% of the capacitance, and the timer's
total at global route is 16 to 18% above extraction, most of it on short
nets (flow document, section 4). The margins now fail at every stage on the
output stage's registers, whose sign-off slack is up to 1.06 ns below their
global-route slack. Their worst paths start at the input ``dec_ready``: at
``u_output.dec_data[2]`` the slack tables give 2.490 ns at global route and
1.396 ns on the final extraction (1.428 ns at sign-off), with the data
arrival 14.29 ns against 14.80 ns. The two paths, timed again on the
global-route and final databases with a probe that is not part of the flow,
show the cause: the ECO's hold repair put a ``dlygate4sd3_1`` of 1.17 ns
(``hold19936``) right behind the input, which every path from ``dec_ready``
now passes. The margins check holds the stages before the ECO to the
sign-off after it, so a delay cell that the ECO adds for hold counts against
the earlier stages' margins. The capture clock of that register also came
0.58 ns earlier after extraction (5.021 against 5.604 ns).

6 What the run leaves
=====================

Each open item is the ECO stage's to mend on the routed block, and none of
the changes below has been run:

* the antenna rounds stop at two; the counts fell 10, 2, 1, so more rounds,
  or a diode at the macro pin itself, are the next step;
* a slew pin whose driver has no larger size needs a buffer or the load
  moved nearer, which the ECO no longer does since ``repair_design`` was taken
  out (run 019);
* the scan_shift paths from ``u_apb`` into ``u_apb_core`` need a hold repair
  with the scan_shift SDC, or a smaller test-clock lead.
