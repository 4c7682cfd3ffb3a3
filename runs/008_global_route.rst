.. ---------------------------------------------------------------------------
.. 008_global_route.rst  Unguided placement through global route
.. ---------------------------------------------------------------------------

=====================================================
Run 008: unguided placement through global route
=====================================================

1 Run
=====

``make grt`` ran on commit 1e2d66b from synthesis (79,656 cells, memory
words kept at their width) on eight threads. The ACS guides were gone, the
SRAM read registers stood at their pins, fan-out groups kept to one side of
each macro, and the rows beside the macros' long edges were cut back 10 um.

2 Placement probes
==================

Before this run, three-pass global routes on placed databases of the same
netlist compared the guides. They are listed below.

====================================================  ========  ================
Placement                                             Overflow  ``acs_loop`` (ns)
====================================================  ========  ================
ACS guides at 25% density                             42,548    +2.93
no guides                                             1,198     +3.96
no guides, SRAM read registers at their pins          993       +3.96
as above, fan-out zones and 10 um row cut (this run)  381       +3.97
====================================================  ========  ================

Without guides most of the overflow was in columns over the symbol SRAMs of
block B, eight read-data nets per macro whose capture registers stood in the
channel or up to 2,700 um away at the decoder, and in fan-out tree leaves
that joined loads on both sides of a macro.

3 Result
========

Global route converged after 14 passes with no overflow (3 min 21 s; met1
44.2%, met2 31.0%, met3 40.7%, met4 10.3% of the tracks). Placed WNS was
+0.423 ns and the clock tree met setup (+0.289 ns) and hold. On global-route
parasitics setup then read -2.915 ns before repair and -1.827 ns after it,
with 753 failing endpoints.

======================  =========  =========  ==========
Stage                   WNS (ns)   TNS (ns)   Hold (ns)
======================  =========  =========  ==========
placement               +0.423     0          --
clock tree              +0.289     0          +0.044 ff
global route, repaired  -1.827     -579.5     -0.028 ff
======================  =========  =========  ==========

4 Causes
========

The failing paths fell into three kinds.

- ``rst_n`` to the APB end of the core-reset capture. Its input delay stood at
  the clock tree's mean arrival (6.03 ns), which counted against the reset's
  10 ns ``set_max_delay``. The reset crosses 4.3 mm of die to reach it.
- Configuration registers, fenced with the output stage at the east end,
  feeding the front end at the west end through eleven repeaters (3.6 ns of
  wire, and 0.76 ns of clock skew between the two ends).
- Adder paths in the LLR unit and the decoder that the repair after the
  tree, at a 0.25 ns margin, left about 0.5 ns short once the clock tree read
  1.5 ns slower with routed wires.

The fixes went into commit a12fc27: the reset input delays stand at the
clock source, the register file has no fence in global placement, and the
repair after the tree aims at 0.60 ns.

5 Not run
=========

Detailed route was not started on this database, because setup was not
nearly met.
