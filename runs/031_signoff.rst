.. ---------------------------------------------------------------------------
.. 031_signoff.rst  make signoff of 3d398e6 from an empty build folder
.. ---------------------------------------------------------------------------

=====================================================================
Run 031: make signoff with the inputs' hold at global route, SIGNOFF PASS
=====================================================================

1 Run
=====

``make signoff`` ran from 04:47 in a fresh clone of commit 3d398e6, whose
build folder was a new, empty folder, at the flow's fixed thread counts. The
clone stayed at that commit for the whole run. Against run 030's inputs the
commit changes three flow files and no RTL:

- ``constraints/flow.sdc``: when the global-route stage reads it, the
  clk_core data inputs (``smp_valid``, ``smp_i``, ``smp_q``, ``dec_ready``)
  get a minimum input delay of -0.10 ns from the mean clock arrival, so that
  the stage's hold repair gives them 0.10 ns more than the 0.05 ns margin;
- ``flow/scripts/grt.tcl`` sets the flag that does so;
- ``flow/margins.tcl``: ``port_hold_margin`` 0.10 ns, and the global-route
  stage margin 0.80 ns (run 030's largest difference outside the paths from
  ``dec_ready``, 0.732 ns at ``u_output.sts_code_lock``, plus the ECO's
  0.05 ns).

The machine ran CI beside the run for 29 minutes, from synthesis into the
detailed route. GDS was written at 07:04, 2 h 17 min after the start.
``make signoff`` ended at 07:59, after 3 h 11 min, with exit status 0: the
sign-off, ``flow-checks``, the scan flush, the four-state check, the views
and their checks all passed.

2 Stages
========

==================  ==========  ===================================================
Stage               Minutes     Result
==================  ==========  ===================================================
to placement        6.1         synthesis 85,424 cells
clock tree          10.5        the same database as run 029's
global route        8.0         no overflow; hold cell behind ``dec_ready`` and
                                ``smp_valid``
detailed route      62.1        no marker
ECO                 40.0        repair, route in 2 sessions (25 min), one round
                                with nothing to do
skew                7.3         one register moved to a leaf
final, GDS          2.8         setup +0.029 ns at ss, hold +0.055 ns at ff
==================  ==========  ===================================================

The clock-tree database is byte for byte run 029's, since no input of the
stages before global route changed in content. At global route the hold
repair placed a ``dlygate4sd3_1`` behind ``dec_ready`` (``hold19682``) and
one behind ``smp_valid``. Timed on ``grt.odb`` with ``flow.sdc``, the paths
from ``dec_ready`` had +0.358 ns of hold at ff and +0.347 ns of setup at ss
(to ``u_output.loading``), against +0.009 and +1.468 ns in run 029. On the
routed block's extraction before the ECO that setup path had +0.486 ns.

The ECO (``runs/reports/031_eco.rpt``) found 1 setup endpoint
(``u_engine0.u_llr.alpha_q[2][5]``, -0.291 ns at ss), 46 hold endpoints and
140 slew or load pins over before its repair. It sized 296 drivers,
buffered 11 and 3 macro pins, and 1,382 nets went to the router, which
finished in its second session. Round 1 found nothing to do. The ECO laid
no cell on ``dec_ready``: the netlist's one cell on that input is the
global-route stage's.

The skew stage (``runs/reports/031_skew.rpt``) found the same register as
in runs 029 and 030 above the leaves, ``u_estimator.u_app_address.address[6]``
on ``clknet_2_2_0_clk_tap_6``, and moved it to ``clknet_leaf_29_clk_tap_6``.

3 Sign-off
==========

The whole ``signoff run`` gave **SIGNOFF PASS** (``runs/reports/031_signoff.txt``):
28 checks passed. Not applicable were ``lock`` (the clone has no locked
limits beside it), ``frozen``, ``rebuilt``, ``levels``, ``faults`` and
``record`` (figures written to ``runs/signoff.csv``). Its figures:

- setup +0.029 ns, hold +0.055 ns;
- die 6,041,400 um2, cell area 1,445,900 um2;
- 6,162,000 um of wire, 107.3 mW;
- decode latency 13,563 cycles, 85,424 synthesized cells.

The release run on the same build is in section 5.

4 Project checks
================

``flow-checks`` passed 6 of 6 (``runs/reports/031_flowchecks.txt``):

- utilization 46.48% at the floorplan, decoder core 50.5%: pass;
- chains 2,762 to 2,763 flops, spread 0.0%: pass;
- clock skew after the tree 0.584 ns at ss (pairs 0.474), 0.199 ns at ff:
  pass;
- clock skew on the final extraction 0.558 ns at ss (pairs 0.474), 0.263 ns
  at ff: pass (``runs/reports/031_clock_skew_final.rpt``);
- RC fit: met1 +0.1%, met2 -0.8%, met3 +0.1%, met4 -0.2% at ss, within 0.7%
  at ff; the timer's total -2.3% at ss and -1.6% at ff; the 500 worst path
  delays at most +6.5%, none beyond 10%: pass
  (``runs/reports/031_rc_fit.rpt``);
- stage margins: pass at the 500 worst endpoints
  (``runs/reports/031_margins.rpt``). No endpoint is better at a stage,
  less its margin, than at sign-off. The closest are 0.167 ns inside at
  placement and 0.192 ns after the tree, both at
  ``u_regs.code_track_read[22]``, and 0.037 ns inside at global route, at
  ``u_output.sts_code_lock``, whose difference is 0.763 ns. With run 030's
  global-route margin of 0.75 ns that endpoint would have been 0.013 ns
  over; the 0.80 ns margin was fixed before this run, from run 030's
  0.732 ns at the same endpoint.

The scan flush passed 8 of 8 chains, and the four-state check passed with
10 ports known in every cycle. ``make views`` built every view, and
``views-check`` passed 12 of 12, with the Liberty models within 46 ps of
the block's own timing (worst +0.046 ns, ``scan_out[3]`` hold from ``pclk``,
at ss).

5 Release
=========

``signoff run --release --out build/signoff_release`` ran on the same build
from the main checkout at commit eb0b6aa, which has the locked limits beside
it and run 031's figures in ``runs/signoff.csv``. It ran while ``make
signoff`` ran its project checks and views, and took 37 minutes. It gave
**SIGNOFF PASS** with 30 checks, since ``lock`` and ``record`` were
compared as well (``runs/reports/031_release.txt``). Its figures add an IR
drop of 0.55% at most (VGND, 9.8 mV), a clock-pin slew of 108.0 ps at tt,
and port registers within 0.292 ns of their mean at ss. The release is
tagged ``v1.3``.
