.. ---------------------------------------------------------------------------
.. 005_place_fences.rst  Placement with unit fences and the pipelined RTL
.. ---------------------------------------------------------------------------

=======================================================
Run 005: unit fences in global placement, placed timing
=======================================================

1 Cause
=======

Run 004 missed by 3.1 ns with a TNS of -841 ns. Of its 942 failing endpoints,
557 were in engine 0's LIFO, 170 in the LLR units and 44 in the Costas
integrator. Global placement did not know the units: the front end sat at the
east edge beside the register file, and engine 0's storage spread over the
empty west region, so that an ACS metric register reached its LIFO through
5 ns of repeaters. The region widths of the floorplan still followed the
plan's estimate for 38,000 cells, which left the front end's region 94% empty
and the decoder core too small for both engines.

2 Fix
=====

The floorplan now sizes each logic region from its units' synthesized area,
with floor widths of 600 um for the front end and 500 um for the output side.
Global placement runs with one exclusive fence per unit: the front end west,
engine 0 and engine 1 in the north and south halves of the decoder core,
the decoder control and estimator in a 240 um strip between them, and the
output stage, register file and APB east. The fences are removed before
repair. Three tool behaviours shaped this:

* Global placement counted the soft blockages over the symbol channels
  (412,483 um2) as fixed area in every fence. Fences narrower than about
  500 um then stalled or diverged (GPL-0305, GPL-0307). The blockages are no
  longer drawn.
* Inside a fence, global placement put cells on the extrinsic macros (8,011 in
  one trial), which legalization could not place (DPL-0036). The extrinsic
  macros now stand at the west end of the decoder core, outside every fence,
  and a new step moves any cell left on a macro keep-out to its edge.
* The default ``max_phi_coef`` of 1.05 diverged with fences. It is 1.03.

The RTL changes of the same commit range pipelined the Costas and DLL loops,
the LLR output stage, the branch correction, the LIFO write, the tail metrics
and the estimator. The LLR unit joins the modules synthesized with prefix
adders.

3 Result
========

``make place`` on commit 70c4643 (8 threads) gave the figures below at
ss_100C_1v60 with 5% OCV, 0.37 ns uncertainty and placement parasitics
(``func.sdc``). The first column is run 004; the middle one is the fenced
placement of run 004's netlist, which isolates the floorplan's share.

===================  ==========  ===================  ==========
Figure               Run 004     Fences, old netlist  Run 005
===================  ==========  ===================  ==========
Synthesized cells    71,996      71,996               79,536
WNS (ns)             -3.105      -2.422               +0.393
TNS (ns)             -840.9      -50.4                0.0
Failing endpoints    942         40                   0
``acs_loop`` (ns)    +2.127      +3.742               +2.824
``sram_read`` (ns)   +2.664      +1.720               +1.477
``port_in`` (ns)     +0.891      +3.231               +2.617
``port_out`` (ns)    +4.010      +2.652               +2.552
Utilization          48.6%       not recorded         48.6%
===================  ==========  ===================  ==========

The worst path is now ``u_front_end.u_track.code_track[31]`` at +0.393 ns.
The four ACS guides hold 59.8 to 61.1% of their area. The decoder core's map
(``runs/reports/005_place_density.rpt``) averages 45.7% and its densest 50 um
bin reaches 107.6%, at the edge of a guide. The core is 4,862.7 by
1,215.8 um, since the larger netlist enlarged it at the same 46% target.

4 Open
======

Ten SRAM ``dout1`` pins exceed their 0.03 pF load limit by up to 0.01 pF,
because their capture flops stand up to a few tens of microns away. Setup
at the fast corner and hold were not looked at in this run. The 79,536 cells
are 2.1 times the 38,000 of the requirements at the smallest correlator
count (``NUM_CORR`` 8).
