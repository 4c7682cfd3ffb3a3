.. ---------------------------------------------------------------------------
.. 011_signoff.rst  First make signoff run: GDS and a whole sign-off
.. ---------------------------------------------------------------------------

==================================================
Run 011: make signoff to GDS and a whole sign-off
==================================================

1 Run
=====

``make signoff`` ran from synthesis on eight threads (the router on its fixed
twelve), on the RTL of commit 61e7e93. Synthesis to the clock tree ran on the
flow of commit c3aa2fb, global route on that of 62d0b6f, and detailed route and
the later stages on that of 47b6ff9. The global-route stage stopped three times
and was restarted from the clock-tree database; the clock-tree stage ran once.
Its stamp was renewed by hand for the later edits of ``stage_procs.tcl``, which
change nothing that it runs, since it inserted no port buffer. The changes since run 010 come from run 010's partial and
whole sign-off (``runs/010_routed.rst``):

- the register file's write decode is registered (RTL, commit 61e7e93), since
  ``reg_addr`` to ``carr_freq`` through the decode missed setup by 3.56 ns;
- a ``buf_4`` at every data port (74 inputs, 70 outputs);
- ``clkbuf_16`` repeaters every 700 um on the ``clk_core`` root wire (five),
  which had a 3.41 ns slew at the far root;
- the gated and free trees balanced both ways: the gated tree came out 0.77 ns
  late, and five ``clkbuf_16`` ahead of the free tree's root left 0.054 ns;
- the clock multiplexer's test input moved from 7.32 ns of the top tree to a
  buffer at 3.92 ns (4.00 ns wanted), so that the APB registers meet the
  ``clk_core`` mean in test mode;
- port registers balanced against the mean arrival after the tree (none of 54
  early) and after the repair at global route (19 early, one ``clkbuf_2``
  each);
- global route's antenna repair at a 50% ratio margin (17,302 diodes in five
  iterations, 15 nets left), the router stopped after 15 iterations with no
  antenna round, and ``repair_design`` in the ECO stage;
- the drop check fed at both ends of each die-long met5 strap.

The global-route stage stopped first on an instance name that the database
escapes and STA does not (fixed in 3b53005), then with a floating-point signal
in ``insert_buffer``'s legalizer (e22941a), then with EST-0104 from
``repair_design`` after the port buffers were made inside the incremental
route (62d0b6f); the flow document, section 12.2, describes each.

2 Stages
========

The timing of each stage at ss (setup) and at the worse corner (hold) is
listed below (``runs/reports/011_*``).

=======================  =========  =========  ===============  =============
Stage                    WNS (ns)   TNS (ns)   Hold (ns)        Violators
=======================  =========  =========  ===============  =============
synthesis                --         --         --               79,947 cells
placement                +0.506     0          --               0
clock tree, repaired     +0.623     0          +0.050 ff        0
global route, before     -1.452     -52.37     -0.005 ff        100 setup
global route, final      -0.438     -2.977     -0.808 ss        18 setup,
                                                                65 hold
=======================  =========  =========  ===============  =============

The global-route stage's final figures come after the port buffers and the
antenna diodes, which went in after its repair: the repair itself ended at
+0.089 ns against its 0.10 ns margin with one endpoint left. On global-route
parasitics the clock's mean insertion is 6.83 ns at ss with a spread of
1.75 ns over the registers, against 4.93 and 0.40 ns on placement parasitics
after the tree. The late end is two leaf nets of the decoder at 8.07 ns.

Detailed route ran 15 iterations on twelve threads in 2 h 22 min: 89,782
markers after iteration 0, 7,655 after iteration 3, 955 after iteration 5, 142
after iteration 11 and 64 after the last (``runs/reports/011_route.rpt`` and
``011_route_drc.rpt``). None is at a strap end any more: the grid's 5 um halo
at the SRAMs' long edges removed the three places of run 010. The 64 are 44
shorts and 20 spacing errors on met1 and met2 in two spots of the middle
channel, about 50 um across, at x 3,400 and 4,350 um, y 650 um, between
signal nets and once ``VGND``; the count was still falling by about 10 an
iteration when the cap of 15 stopped it. ``check_antennas`` then found 266
nets, much as the 268 of run 010, although global route had put in 17,302
diodes at a 50% margin; of the pins that the report names, 124 are inputs of
``buf_6`` repair buffers and 30 are SRAM inputs. No antenna round ran. The signal wire is 7.12 m long.

The ECO stage did not run: to reach sign-off within the session, ``make
signoff`` was stopped as the stage began and started again with
``ECO_REPAIR=0``, which passes the routed database on unrepaired. The final
stage then placed fill, extracted both corners and wrote the GDS.

3 Sign-off
==========

``make signoff`` went on to the whole ``signoff run`` with ``--record`` on 14
cores. The project's own checks ran beside it on the same final database, not
after it, for time: ``flow-checks``, then ``scan-flush`` and ``four-state``.
That sign-off run was stopped with the session while its DRC deck was still
running, after 20 checks had passed and six had failed. The whole
``signoff run signoff/cecina_tcr.toml -j 8 --record`` was then run again on
the same final database, unchanged, in the next session: it took 98 minutes,
of which the DRC deck alone took 5,882 s, and gave the verdict **SIGNOFF OPEN**
(22 checks passed, 7 open, every miss a row of ``signoff/pending``). Its log is
``runs/reports/011_signoff.txt`` and its figures are the row of
``runs/signoff.csv``. Its results are listed below; the figures of the stopped
run were the same for every check that had finished in both.

===========  ======  ==================================================================
Check        Result  Figure
===========  ======  ==================================================================
lock         pass    2 of 2
design       pass    14 of 14
size         pass    2 of 2, 79,947 synthesized cells
structure    pass    7 of 7
bench        pass    16 of 16, decode latency 13,563 cycles
goals        pass    1 of 1
equiv        pass    6 of 6
coverage     pass    3 of 3
crossings    pass    13 of 13
placement    pass    4 of 4
gatesim      pass    24 of 24
grid         pass    7 of 7
macros       pass    11 of 11
parasitics   pass    3 of 3
corners      pass    12 of 12
rtl          pass    6 of 6 on the final netlist
power        pass    4 of 4
mutants      pass    2 of 2
ir           pass    2 of 2, fed at both ends of each die-long met5 strap
exceptions   pass    3 of 3
constrained  pass    19 of 19
sdc          pass    21 of 21
antenna      open    266 nets, worst ratio 1152 (at most 400) on ``acq_step[17]``
electrical   open    9 of 19: 7,602 pins over the slew limit at ss, worst 3.43 ns on
                     ``engine0_last_beta[91]``, which carries 36 antenna diodes; 14
                     pins over their load at ss, worst 403 fF on the same net. The
                     71 unbuffered ports of run 010 are gone
slack        open    37 of 45: setup -1.160 ns at ss in func (72 endpoints), outputs
                     -0.925 ns; hold -1.100, -0.760, -0.451 ns at ss, tt, ff in both
                     modes, into ``u_decoder.alpha_boundary`` scan inputs. scan_shift
                     setup is met and its APB synchronizer hold of -3.25 ns is gone
clocks       open    10 of 13: port registers up to 0.882 ns from the mean at ss in
                     func, 7 of 67 (run 010: 62 of 66); scan_shift's port skew
                     passes (run 010: 2.67 ns); clock slew 345 ps at tt on 49 pins
lvs          open    10 of 11: 8 shorts, in the two routing spots, one with ``VGND``
routing      open    4 of 9: 60 router markers (39 met1 and 1 met2 shorts, 18 met1 and 2
                     met2 spacing) and 13 traced shorts, all in the two spots of the
                     middle channel; none at a strap end
drc          open    3 of 6: 21 errors, all in the two routing spots: 2 of m1.1 (width)
                     and 1 of m2.2 (spacing) at x 4,386 to 4,394 um, 18 of m1.2
                     (spacing) at x 3,407 um; the GDS holds every database shape
                     and cell
===========  ======  ==================================================================

The verdict is SIGNOFF OPEN: 22 checks passed (``lock`` and ``goals``
included), and antenna, electrical, slack, clocks, lvs, routing and drc are
open, each under rows of ``signoff/pending``. Frozen, rebuilt, levels, faults
and record were not applicable.

Setup and hold per mode and corner, from the ``slack`` check's items, are
listed below. TNS is the sum of the missing endpoints' slack; a dash means
no endpoint missed. Setup counts register endpoints; the two output ports
that miss at ss in func (``sts_carrier_lock``, ``sts_code_lock``) are counted
apart: -0.925 ns, -1.223 ns in all.

==========  ======  ============  ============  ==========  ============  ============  ==========
Mode        Corner  Setup WNS     Setup TNS     Missing     Hold WNS      Hold TNS      Missing
==========  ======  ============  ============  ==========  ============  ============  ==========
func        ss      -1.160        -24.04        72          -1.100        -10.38        29
func        tt      +3.038        --            0           -0.760        -15.21        89
func        ff      +4.259        --            0           -0.451        -8.245        87
scan_shift  ss      +2.668        --            0           -1.100        -10.38        29
scan_shift  tt      +6.091        --            0           -0.760        -16.24        112
scan_shift  ff      +7.560        --            0           -0.451        -10.09        120
==========  ======  ============  ============  ==========  ============  ============  ==========

The project's checks on the final database are listed below
(``runs/reports/011_flow_checks.txt``).

================  ======  ==============================================================
Check             Result  Figure
================  ======  ==============================================================
utilization       pass    34.5% of the core, 48.8% of the decoder core (at most 68%)
scan chains       pass    8 chains of 2,706 to 2,707 flops, 21,653 of 21,653
clock skew        fail    2.209 ns over all sinks at ss (insertion 6.86 to 9.07 ns),
                          0.750 ns at ff (at most 0.7)
RC fit            fail    layer capacitance 26 to 36% below OpenRCX's; 188 of the 500
                          worst path delays off by over 10%, worst -16.0%
margins           fail    against sign-off's slack: placement 497, clock tree 494 and
                          global route 485 of 500 endpoints better, by up to 5.55 ns
scan flush        pass    8 chains (Verilator, final netlist)
four-state        pass    10 ports known in every cycle after reset
================  ======  ==============================================================

The RC fit and the margins say the same: the flow's estimates are optimistic.
The layer table's capacitance is a quarter to a third low, and clock nets come
out about twice as heavy on global-route parasitics as on placement ones, so
each stage sees more slack than sign-off. The fitted table that the check
writes (``layer_rc_fitted.tcl``) is the next run's input, with margins set from
this run.
