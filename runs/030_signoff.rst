.. ---------------------------------------------------------------------------
.. 030_signoff.rst  make signoff of e16b556 on run 029's build folder
.. ---------------------------------------------------------------------------

=====================================================================
Run 030: the skew stage on run 029's block, SIGNOFF PASS
=====================================================================

1 Run
=====

``make signoff`` ran from 01:09 in run 029's clone and build folder, with
the clone moved from commit 1f1569e to commit e16b556. That commit adds the
``skew`` stage between the ECO and ``finish`` (``flow/scripts/skew_eco.tcl``
and the Makefile) and changes nothing that an earlier stage reads. The stage
hashes of synthesis to the ECO stayed the same, so those stages were not
run again. The new stage, ``finish``, the whole sign-off, the project's
checks and the views ran. ``make signoff`` ended at 02:13, after 64 minutes,
with exit status 2, because ``flow-checks`` failed 1 of its 6 checks
(section 4). Every other step passed. The machine ran CI beside it for 26
minutes.

2 Skew stage
============

``skew_eco.tcl`` walked the 2,659 clock nets of ``clk_core`` and found one
register above the leaves, ``u_estimator.u_app_address.address[6]`` on
``clknet_2_2_0_clk_tap_6``. It moved the register's clock pin to
``clknet_leaf_29_clk_tap_6``, whose driver is 48.4 um away. The two nets
and the seven trunks lost their wires. The ECO's route session laid them
in one session of 370 s, with no marker and no antenna net
(``runs/reports/030_skew.rpt``). The flow's final timing is the same as run
029's to the picosecond: setup +0.041 ns at ss, hold +0.041 ns at ff
(``runs/reports/030_final_timing.rpt``).

3 Sign-off
==========

The whole ``signoff run`` gave **SIGNOFF PASS** (``runs/reports/030_signoff.txt``):
28 checks passed. Not applicable were ``lock`` (the clone has no locked
limits beside it), ``frozen``, ``rebuilt``, ``levels``, ``faults`` and
``record`` (figures written to ``runs/signoff.csv``). Its figures:

- setup +0.041 ns, hold +0.041 ns;
- die 6,041,400 um2, cell area 1,446,010 um2;
- 6,163,600 um of wire, 107.3 mW;
- decode latency 13,563 cycles, 85,424 synthesized cells.

``signoff run --release`` then ran on the same build from the main checkout
at commit 2600ce8, which has the locked limits beside it and run 030's
figures in ``runs/signoff.csv``. It gave **SIGNOFF PASS** with 30 checks, since
``lock`` and ``record`` were compared as well, in 35 minutes
(``runs/reports/030_release.txt``). Its figures add an IR drop of 0.55% at
most (VGND, 9.8 mV), a clock-pin slew of 107.5 ps at tt, and port registers
within 0.293 ns of their mean at ss.

4 Project checks
================

``flow-checks`` passed 5 of 6 (``runs/reports/030_flowchecks.txt``):

- utilization 46.48% at the floorplan, decoder core 50.5%: pass;
- chains 2,762 to 2,763 flops, spread 0.0%: pass;
- clock skew: pass. After the tree it is 0.584 ns at ss. On the final
  extraction it is 0.564 ns at ss (pairs 0.466 ns) and 0.264 ns at ff
  (``runs/reports/030_clock_skew_final.rpt``). The earliest sink is now
  ``sym_hi_a.p0_rdata[20]`` at 5.389 ns and the latest
  ``u_decoder.sym_p0_addr[2][2]`` at 5.954 ns;
- RC fit: layers within 1.3%, the total -2.3% at ss and -1.6% at ff, the
  500 worst paths at most +6.6% (``runs/reports/030_rc_fit.rpt``): pass;
- stage margins: **fail** at global route, as in run 029
  (``runs/reports/030_margins.rpt``). 26 of the 500 worst endpoints were
  better at global route than at sign-off by more than the 0.75 ns margin,
  by up to 0.372 ns, at ``u_output.byte_index[2]``, whose sign-off path
  starts at ``dec_ready``. The ECO's hold repair lays delay cells behind
  that input, which the global-route estimate does not foresee. Placement
  and the tree held their margins, closest by 0.163 ns and 0.188 ns.

The scan flush passed 8 of 8 chains, and the four-state check passed with
10 ports known in every cycle. ``make views`` built every view, and
``views-check`` passed 12 of 12, with the Liberty models within 46 ps of the
block's own timing.

5 What stays open
=================

The block is signed off, and its skew is within the limit. The stage margin
at global route is a listed miss: its cause is not mended, and the margin
is not changed after the runs that it judged. The run continued run 029's
build folder at a new commit; no single ``make signoff`` from an empty
folder has run at commit e16b556.
