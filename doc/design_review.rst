.. ---------------------------------------------------------------------------
.. design_review.rst  Findings of the plan review and their coverage
.. ---------------------------------------------------------------------------

=========================
Cecina-TCR design review
=========================

1 Findings
==========

The plan was reviewed against the requirements before design work started,
by reviews of ordinary operation, of limits, errors and mode changes, and of
the budgets. Each finding below gives the failing case, its severity, the
fix now in the specification, and the testbench run, unit bench, assertion
or flow report that covers it. Testbench runs are those of ``cecina_tcr_tb``,
selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The 1,024 a-posteriori LLRs sit one per word, and bytes 0 to 63 come
       only from ``ext_lo``, so an output phase that reads them back takes
       at least 512 cycles and the total at 12 iterations reaches 14,488
       cycles against 14,000.
     - serious
     - A 1,024-bit decision register in the output stage is written at
       pi(j) and pi(j) + 512 during the last half-iteration, and bytes leave
       at one per cycle. The budget is 24 + 13,440 + 130 = 13,594 cycles.
     - Testbench run ``workload`` prints ``FIGURE decode_latency_cycles`` and
       fails above 14,000. Unit bench ``tests/unit/decoder_tb.sv`` measures the
       decoder-level latency of a block sent to an idle decoder.
   * - DR-2
     - With back-to-back blocks the estimate of block n is ready about
       14,800 cycles after its last symbol, long after block n + 1's marker,
       so a correction of the stored symbols would reach block n + 2.
     - serious
     - Stored symbols stay raw. The engines apply block n's scale and phase
       to block n + 1 at the branch-metric input, whose decode starts at
       least 174,000 cycles later.
     - Testbench run ``dr2``: gain 2 and a 20 degree phase step from step
       512 of blocks n and n + 1, with n + 1 decoded with n's estimate, and a
       chain of exponents 5, 4 and 6. Bytes, status and ``EST_RESULT`` are
       compared bit-exact with the reference model. Eight blocks whose
       exponent is one or two steps above the estimated block's must decode
       to the bits sent. Unit bench
       ``tests/unit/decoder_tb.sv`` runs a block sequence with amplitude and
       phase steps and checks every byte, status and estimate.
   * - DR-3
     - A toggle handshake replays or loses an APB access after a reset of
       one domain: ``rst_n`` alone after an odd number of accesses replays
       the last write, ``presetn`` alone does the reverse, and a write
       rejected with ``pslverr`` still takes effect later.
     - serious
     - A four-phase handshake whose two ends are both cleared by either
       reset, asserted asynchronously into the other domain and released
       through its synchronizer. The request is raised only while the core
       end is out of reset, and an access caught in flight ends with
       ``pslverr`` and is never replayed.
     - Testbench run ``reset_core``: ``rst_n`` alone after three writes with a
       write just raised, accesses during the reset, writes from the first
       ``pclk`` cycle after the release, a second ``rst_n`` after a write is
       served but before ``pready``, and every register at its reset value.
       Testbench run ``reset_apb``: ``presetn`` alone while a block is received
       and again while it is decoded, with a write in flight that must never be
       replayed. Unit bench ``tests/unit/apb_tb.sv`` covers the same cases on
       the slave, the handshake and the register file.
   * - DR-4
     - One interleaver address generator and one swap cannot serve both
       reads and writes: in the interleaved half-iteration engine 0 reads
       step 63 (pi = 993, ``ext_hi``) while it writes step 0 (pi = 0,
       ``ext_lo``) in the same cycle.
     - minor
     - Reads use a generator that runs backward through each window. pi(j)
       travels through the LIFO with the branch inputs to address the
       write, and reads and writes have separate swaps.
     - Assertions ``sym_port0_single``, ``sym_port1_single``,
       ``ext_port1_single`` and ``ext_write_banks`` in ``decoder_control`` and
       ``write_rows_paired`` in ``output_stage``. Testbench run ``inject``
       decodes the interleaved case at 1 and 2 iterations bit-exact. Unit
       bench ``tests/unit/logmap_engine_tb.sv`` compares every engine output
       with the reference model, and ``tests/unit/decoder_tb.sv`` every byte.
   * - DR-5
     - The engine estimate left out its storage (window LIFO and boundary
       store, about 5,800 flip-flops), which put the decoder core at 73%
       local density.
     - serious
     - Engines budgeted at 12,500 cells each, the decoder core widened to
       1,300 um at no more than 60% density, and ``NUM_CORR`` set from the
       first synthesis.
     - Unit report of the first synthesis (specification section 10). The
       decoder core density map, flow report at placement.
   * - DR-6
     - A 150 by 150 um guide cannot hold an engine's 16 ACS units: it fills
       to about 120% with adders fast enough for the loop.
     - serious
     - One guide per recursion (eight ACS units), sized from the
       synthesized area at about 60% density. Such guides then overflowed
       at global route, so the ACS units are now placed with their engine
       and no guide.
     - The ``acs_loop`` path group at the slow corner, flow report at
       placement, and the global route's overflow.
   * - DR-7
     - With 30 um halos the channel between the extrinsic macros is at most
       about 127 um, and the region planned for symbol buffer B was 683.0 um
       wide for a 683.1 um macro.
     - minor
     - Channels derived per pair (187 um and 127 um at a 1,080 um core),
       region B widened, and the writer's path to block B routed beside the
       extrinsic macros.
     - Floorplan check in CI (``scripts/check_floorplan.py``): region,
       orientation, edge distance and channel width of each macro.
   * - DR-8
     - The timing budgets ignored the scan flop's setup of about 0.52 ns at
       the slow corner and the port register's 0.3 ns offset from the mean
       clock arrival.
     - minor
     - Budgets restated: ACS loop 10.8 ns, SRAM read 4.6 ns, sample input
       6.1 ns, outputs 6.0 ns. Stage margins derive from them.
     - Path groups ``acs_loop``, ``sram_read``, ``port_in`` and ``port_out`` at
       the slow corner, flow report at placement.
   * - DR-9
     - An APB access whose setup phase falls in the first ``pclk`` cycle
       after ``presetn`` ends is missed by a bridge still held by its reset
       synchronizer, and a bridge that starts only from a setup phase hangs
       the bus.
     - minor
     - An idle bridge starts a transfer on ``psel`` with ``penable`` even
       without the setup phase.
     - Testbench run ``reset_apb``: accesses with and without a setup phase
       in the first ``pclk`` cycle after ``presetn`` rises, expecting ``pready``
       within 64 access cycles. Testbench run ``registers``: an access phase
       without a setup phase. Unit bench ``tests/unit/apb_tb.sv``: first read
       and first write after ``presetn``.

2 Second review of the plan
===========================

A second reading of the plan against the requirements gave four more cases,
each worked by hand before any run. Every case has a directed test that was
run on the design as it stood; the result decided whether the design changed.
Testbench runs are named as in section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Result
     - Fix
     - Test or run
   * - DR-10
     - With a 7-chip code and one period per symbol, blocks complete 174,496
       cycles apart. If ``dec_ready`` is held low from byte 40 of block n
       until cycle 200,000, block n + 1 could be decoded into the only
       decision register and overwrite bytes 40 to 127 of block n and the
       signs that its estimator reads.
     - already handled
     - None needed. A block is taken for decoding only when the decoder
       control is idle, which it reaches after the previous block's last
       byte and its estimate. The rule and the drop of a block n + 2 that
       finds both halves held are now stated in the specification.
     - Testbench run ``backpressure`` (the stall of the case, bytes, status and
       estimate of both blocks). Unit bench ``decoder_tb``: a 40,000-cycle
       stall while the next block completes and a third is dropped, and the
       ``decisions_kept`` assertion. A copy whose decode does not wait fails
       both.
   * - DR-11
     - ``presetn`` cleared the core end of the handshake asynchronously while
       it drove the register write strobe, so configuration registers that
       ``presetn`` does not reset could take part of a word. ``rst_n`` did
       the same to the logic behind ``pready`` and ``pslverr``.
     - fixed
     - Each end takes the other domain's raw reset into one capture flop,
       reads it through a two-flop synchronizer and drops its part of the
       handshake on its own clock. A strobe already issued completes.
     - Unit bench ``apb_tb``: a reset-isolation monitor over every
       handshake, register-bus, configuration and response flop, and 18
       cases with a reset falling in the serve, strobe, start or finish
       cycle; the old RTL fails 33 of 45 tests. Testbench run ``reset_apb``
       cuts writes to six registers at 30 phases.
   * - DR-12
     - With 16 code periods per symbol, code lock fixes the code period but
       not which period starts a symbol. Accumulation that starts 8 periods
       late mixes halves of two symbols, and the marker search cannot mend
       the phase.
     - fixed
     - The symbol accumulator counts prompt sign changes at each of the M
       offsets over 64 symbols and starts symbols at the offset with the
       most, for about 490 cells.
     - Unit bench ``frontend_tb``: M = 16 at offsets 0, 5, 8 and 13 store every
       LLR exactly, and failed before. Testbench run ``symbols``: M = 2 offset
       1 decoded, M = 16 offsets 0, 5 and 8 find the marker.
   * - DR-13
     - If ``presetn`` also reset the bridge's view of the core, the first
       access after ``presetn`` alone would find the core reported in reset
       and end with ``pslverr``, while waiting instead would stall an access
       during a real ``rst_n``.
     - already handled
     - None needed. The bridge's report of ``rst_n`` is never reset by
       ``presetn`` and alone gives ``pslverr``; a separate ready report from
       the core end holds ``pready`` low after ``presetn`` until the access
       can be served. The rework of DR-11 keeps this.
     - Unit bench ``apb_tb``: presetn alone, then a write and a read in the
       first ``pclk`` cycle at four ``clk_core`` periods and three phases, and
       an access during ``rst_n`` ending with ``pslverr``. Testbench runs
       ``reset_apb`` and ``reset_core``.
