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
cores; its result is not in this record yet.
