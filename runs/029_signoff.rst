.. ---------------------------------------------------------------------------
.. 029_signoff.rst  make signoff of 1f1569e from an empty build folder
.. ---------------------------------------------------------------------------

=====================================================================
Run 029: make signoff of the corrected rescale, SIGNOFF PASS
=====================================================================

1 Run
=====

``make signoff`` ran from 21:43 in a fresh clone of commit 1f1569e, whose
build folder was a new, empty folder, at the flow's fixed thread counts. The
clone stayed at that commit for the whole run. Against run 028's inputs the
commit changes one RTL line: ``decoder_control`` takes the exponent step of
the estimate's rescale as the new block's exponent less the estimated
block's. The other changes are to the model, the cases, the testbenches and
the documents, and no stage reads them. The machine ran CI beside the run for
30 minutes, during global route and detailed route.

GDS was written at 00:14, 2 h 31 min after the start. ``make signoff`` ended
at 01:08, after 3 h 24 min, with exit status 2, because ``flow-checks``
failed 2 of its 6 checks (section 4). Every other step passed.

2 Stages
========

==================  ==========  ===================================================
Stage               Minutes     Result
==================  ==========  ===================================================
to placement        5.4         synthesis 85,424 cells
clock tree          9.8
global route        8.5         no overflow; flow timing met at both corners
detailed route      58.2        no marker, 5 antenna nets
ECO                 65.8        repair, route in 3 sessions (22 min), one routed
                                round and a second with nothing to do
final, GDS          3.0         setup +0.041 ns at ss, hold +0.041 ns at ff
==================  ==========  ===================================================

The ECO (``runs/reports/029_eco.rpt``) found 1 setup and 47 hold endpoints
and 136 slew or load pins over at ss before its repair (run 028: 225 pins).
The repair sized 304 drivers and buffered 13, and 1,410 nets went to the
router. The route stopped twice on a pin without access and finished in the
third session. Round 1 found 2 drivers over the 0.735 ns trigger and sized 22
cells, and round 2 found nothing to do.

3 Sign-off
==========

The whole ``signoff run`` gave **SIGNOFF PASS** (``runs/reports/029_signoff.txt``):
28 checks passed. Not applicable were ``lock`` (the clone has no locked
limits beside it), ``frozen``, ``rebuilt``, ``levels``, ``faults`` and
``record`` (figures written). Its figures:

- setup +0.041 ns, hold +0.041 ns;
- die 6,041,400 um2, cell area 1,446,010 um2;
- 6,163,500 um of wire, 107.3 mW;
- decode latency 13,563 cycles, 85,424 synthesized cells.

4 Project checks
================

``flow-checks`` passed 4 of 6 (``runs/reports/029_flowchecks.txt``):

- utilization 46.48% at the floorplan, decoder core 50.5%: pass;
- chains 2,762 to 2,763 flops, spread 0.0%: pass;
- RC fit: layers within 1.3%, total -2.3% at ss, paths at most +6.6%: pass;
- clock skew: **fail**. After the tree it is 0.584 ns at ss and passes, but
  on the final extraction it is 0.988 ns at ss, pairs 0.956 ns
  (``runs/reports/029_clock_skew_final.rpt``). One sink sets it:
  ``u_estimator.u_app_address.address[6]`` at 4.965 ns, 0.42 ns before the
  next, ``sym_hi_a.p0_rdata[20]`` at 5.389 ns. The tree builder left that
  register on ``clknet_2_2_0_clk_tap_6``, beside the net's 13 clock buffers,
  from the clock-tree stage on. No other register of the tree hangs above
  its leaves. Without it the skew is 0.565 ns;
- stage margins: **fail** at global route (``runs/reports/029_margins.rpt``).
  26 of the 500 worst endpoints were better at global route than at
  sign-off by more than the 0.75 ns margin, by up to 0.368 ns, at
  ``u_output.byte_index[2]``, whose sign-off path starts at ``dec_ready``.
  This is the difference that runs 021 to 024 showed: the ECO's hold repair
  lays delay cells behind the input ``dec_ready``, which the global-route
  estimate does not foresee. The margin of 0.75 ns was fixed before run 028
  from run 026's differences, in which none arose. Placement and the tree
  held their margins, closest by 0.168 ns and 0.193 ns.

The scan flush passed 8 of 8 chains, the four-state check passed, ``make
views`` built every view and ``views-check`` passed 12 of 12.

5 What follows
==============

The skew miss has one cause, the register above the leaves, and run 030
mends it with a stage after the ECO (commit e16b556). The margin miss stays
listed in the read-me: its cause, the ECO's delay cells behind
``dec_ready``, is not mended, and the margin is not changed after the run
that it judged.
