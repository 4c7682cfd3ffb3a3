.. ---------------------------------------------------------------------------
.. 020_eco.rst  Side ECO on run 018's route with sizing alone
.. ---------------------------------------------------------------------------

==================================================
Run 020: side ECO on run 018's route, sizing alone
==================================================

1 Run
=====

The ECO stage of commit 064f6b6 ran by hand on run 018's ``route.odb`` in a
folder of its own, on eight threads, with run 019's extraction of the same
block. It differs from run 019's stage in two steps: slew is repaired by
sizing drivers on the extracted wires alone, without ``repair_design``, and
clock nets are split only over the SDC's 0.75 ns. The block was then
finished and signed off by hand with ``--only
antenna,parasitics,electrical,slack,clocks`` on the pending rows of run 019,
so routing, DRC, LVS and the functional checks were not run on it.

2 ECO stage
===========

The repair session sized 29 drivers up and left no slew or load pin of the
79, split no clock net, fixed the 47 hold endpoints and sent 353 nets to the
router (``runs/reports/020_eco.rpt``). The route stopped once with DRT-1231
on the same reset pin as in run 019, then reached no marker in its second
session. The antenna round put in 12 diodes for 6 nets and left one. The
route took 23 minutes.

3 Sign-off
==========

The items run are listed below against runs 018 and 019
(``runs/reports/020_signoff.txt``).

========================  =======================  =======================  =======================
Item                      Run 018, routed          Run 019, first ECO       Run 020, this ECO
========================  =======================  =======================  =======================
setup                     met, +0.170 ns           met, +0.165 ns           met, +0.164 ns
hold, both modes          -0.054 ns, 43 APB        -0.085 ns, 2 to 4 scan   met, +0.052 ns at ff
                          inputs                   links
slew pins at ss           79, worst 1.428 ns       14, worst 3.692 ns       3, worst 0.771 ns
capacitance               met                      1 pin                    met
clock-pin slew at tt      262 ps, 87 pins          279 ps, 29 pins          262 ps, 87 pins
antenna                   1 net                    met                      1 net, ratio 418
parasitics                clean                    clean                    clean
final spread at ss        0.769 ns                 1.278 ns                 0.778 ns
========================  =======================  =======================  =======================

Slack now passes in both modes at every corner. Three slew pins in
``u_engine1.u_llr`` came out 21 ps over the limit after the route, where the
session had counted none, and one reset fan-out net still broke the antenna
rule at ``u_regs.write_loop_cfg`` after one round. The stage therefore now
sizes to the limit less the 10% slew margin and runs up to two antenna
rounds (commit after this record); neither change has been run. The clock-pin
slew is unchanged, since it needs the tree stage (flow document, section
15). The failures of ``slack`` and ``electrical`` on run 019's hold and
capacitance rows are only those rows going stale.
