.. ---------------------------------------------------------------------------
.. 023_eco_rounds.rst  Side trials of the ECO's electrical rounds
.. ---------------------------------------------------------------------------

========================================================================
Run 023: the ECO's electrical rounds on run 022's block, two side trials
========================================================================

1 Run
=====

Both trials ran the rounds of ``flow/scripts/eco_rounds.sh`` outside make,
in a build folder of their own, at the stage's ten threads, on run 022's
``eco.odb``: the block as run 022's ECO stage left it after its route, with
the 7 slew pins of run 022's sign-off. The script's first route was left
out, since that block is already routed; every later step is the script's.
The final stage (eight threads) and GDS followed, then ``signoff run``
``--only antenna,parasitics,electrical,slack,clocks`` and, in a second call,
``--only drc,lvs,routing,equiv,placement,macros,grid,power,ir,frozen,rebuilt``
(section 4). The synthesis netlist named there is run 022's.

2 First trial, commit 43e3566
=============================

The rounds of commit 43e3566 sized signal drivers and routed, and left the
trunks' wires in place. Round 1 found 3 drivers with a pin over the
0.735 ns trigger, sized 10 drivers over the 0.675 ns target, buffered one
(``u_regs.cell122``, a ``nor4_4`` at its largest size driving 56 um) and
routed 36 nets to no marker. The route had laid the seven trunks again all
the same, from -11% to +1% in length (``clk_trunk_0`` from 785 to 699 um),
and the round's own extraction then showed 28 func hold endpoints failing
at ff, down to -0.042 ns, on scan links and branch-metric registers between
taps 4 and 5, where the block before the round had none. Round 2 repaired
them and sized 2 drivers, and its route stopped with DRT-0206: four trunks,
read back with their wires, had pins that the router had not visited. The
trial was stopped there.

Commit 13db595 therefore puts func and scan_shift hold in each round, clears
the trunks' wires before each route as the repair session does, and allows
up to three rounds that stop at the first round with nothing to do.

3 Second trial, commit 13db595
==============================

=====  ==================  ======  ========  ====  ========  =======  ===========
Round  drivers over        sized   buffered  hold  scan      nets     route
       0.735 ns                                    hold      changed
=====  ==================  ======  ========  ====  ========  =======  ===========
1      3                   10      1         0     0         36       747 s, 0 markers
2      1                   2       0         0     0         7        709 s, 0 markers
3      0                   --      --        0     0         --       not needed
=====  ==================  ======  ========  ====  ========  =======  ===========

The driver over the trigger in round 2 was new: ``u_engine0.u_alpha_acs.
g_state[0].u_acs.u_candidate_b.cell12``, at 0.90 ns on round 2's extraction,
whose loads round 1 had resized and the legalizer moved, as in run 022. Both
routes found no marker and no antenna net. The rounds took 36 minutes, the
final stage and GDS 4.

4 Sign-off
==========

``--only antenna,parasitics,electrical,slack,clocks`` passed all five
(SIGNOFF PARTIAL, since the others were not run):

==========================  ==============================  ==============================
Item                        Run 022                         Run 023, second trial
==========================  ==============================  ==============================
setup, every corner         met, +0.336 ns at ss            met, +0.343 ns at ss
hold, both modes            met, +0.051 ns at ff            met, +0.051 ns at ff
slew pins at ss             7 on two nets, worst 0.787 ns   none; worst 0.551 ns at
                                                            ``ext_hi``'s ``addr1[3]``
clock-pin slew at tt        met                             met, 100.7 ps
port registers, clk_core    met                             0.329 ns at ss (limit 0.5)
antenna, parasitics         pass                            pass
==========================  ==============================  ==============================

The second call's results are in section 5.

5 Layout checks
===============

The second call passed grid, equivalence, placement, macros, power, routing,
LVS, IR and DRC (9 of 9; frozen and rebuilt not applicable). DRC took 35
minutes of the call's 36 at four jobs. The figures were a die of 6.041 mm2,
1.453 mm2 of cells, 6.17 m of wire and 108.6 mW on the workload. Together the
two calls cover every layout and timing check of the whole sign-off; the
bench, coverage, mutants, gate simulation, size and the other checks of the
RTL were not run, since the trial changed no RTL and no netlist before
placement. Run 024 runs every check from an empty build folder on commit
13db595.

6 What it leaves
================

Since the flow repeats exactly at its fixed thread counts, and the ECO's
repair session of commit 13db595 acts as run 022's did, a ``make signoff``
of 13db595 from an empty build folder should reach run 022's block before
the rounds and this trial's block after them. The hold margin at ff,
+0.051 ns, is the hold repair's 0.05 ns target and no more; each ECO route
lays the trunks again, and a route with a different outcome moves the taps'
arrivals by tens of picoseconds.
