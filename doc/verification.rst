.. ---------------------------------------------------------------------------
.. verification.rst  Testbench runs, unit benches and mutant results
.. ---------------------------------------------------------------------------

===========================
Cecina-TCR verification
===========================

1 Testbench
===========

The self-checking testbench ``cecina_tcr_tb`` was written from the
specification and the interface document alone. It instantiates the design
once as ``dut`` and drives it from three parts of its own.

=========================  ====================================================================
File                       Content
=========================  ====================================================================
``tb/tcr_bench_pkg.sv``    register map with reset values, LTE turbo encoder with the QPP
                           interleaver, byte packing, a random source of its own
``tb/tcr_transmitter.sv``  uplink samples: Gold code, BPSK, carrier frequency and phase,
                           amplitude, noise, code periods per symbol placed on a chosen code
                           period, marker, framed blocks, idle symbols in a repeating pattern of four, sample
                           spacing with jitter
``tb/tcr_apb_master.sv``   APB3 master: transfer, burst, access without a setup phase, abort
                           on reset, time-out
=========================  ====================================================================

The bench's random source does not use ``$urandom``, so the stimulus stays the
same when the simulator reseeds. Injection vectors come from
``model/make_cases.py`` in ``tests/cases/``, and the estimator chain from
``tests/cases/make_estimator_cases.py``, which uses the same model. Each run is selected by
``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

2 Checks in every run
=====================

The checks below run in every cycle of every run.

* Every transferred byte is compared with the expected block, ``dec_last`` must
  fall on byte 127 exactly, and ``dec_status`` on the last beat is compared
  field by field.
* While ``dec_valid`` is high and ``dec_ready`` low, the stream holds.
  ``dec_status`` is zero outside a last beat, and ``dec_last`` is low whenever
  ``dec_valid`` is low, through a reset too.
* While ``rst_n`` is low, ``dec_valid``, ``dec_status`` and both lock flags are
  low. While ``presetn`` is low, ``pready`` is low.
* ``prdata``, ``pready`` and ``pslverr`` change only just after a rising edge
  of ``pclk`` (or when ``presetn`` falls).
* Code lock holds from the marker to the last tail symbol of every received
  block. APB, lock and block time-outs and a cycle watchdog end a hung run.

3 Runs
======

The twelve runs are listed below with what each covers.

================  ======================================================================  ==============================
Run               Checks                                                                  Covers
================  ======================================================================  ==============================
``workload``      two back-to-back received blocks at one sample in four cycles, 12       DR-1, activity for power
                  iterations, estimator and gain control on, every byte, prints
                  ``FIGURE decode_latency_cycles``
``registers``     reset values, access types, every writable bit, unmapped addresses      register map, DR-9, test mode
                  with ``pslverr``, access without a setup phase, accesses in test mode
                  on ``clk_core`` with ``pclk`` stopped, both resets released and
                  ``rst_n`` pulsed between two edges in test mode
``control``       DEC_EN, ITER 0, INJECT abandoned mid-block, both halves full and        when registers take effect
                  decoded in the order they filled, EST_EN applied to the next block
``inject``        clean, noisy and interleaved blocks injected over APB, bytes, status    decoder, DR-4 at the outputs,
                  and EST_RESULT bit-exact with the reference model, estimator chain      estimator
                  with a negative C, D = 0 and exponent steps of 11
``dr2``           gain step of 2 and phase step of 20 degrees in block n, block n + 1     DR-2, exponent rule
                  decoded with n's estimate, exponent changes, all bit-exact; eight
                  blocks with the exponent one and two steps above the estimated
                  block, C doubled and saturated at 511, bytes against the bits sent
``backpressure``  stalls on every beat, a block dropped with no half free, status         stream rules, dropped blocks,
                  bit 10, a reset during a stall on the last beat, ``dec_ready`` low      long stall
                  from byte 40 of a received block until 200,000 cycles after it while
                  the next block completes 174,496 cycles after it, bytes, status and
                  EST_RESULT of both blocks
``acquisition``   unknown code phase and -17 kHz offset, other code and marker, DEGREE    front end
                  2 taken as 3, exact PROMPT with a noise-free signal, lock time at all
                  14 code phases with 8 of them found in the first dwell, a block with
                  the code 122 ppm fast, a 95 degree carrier step, bins 0, +1 and -1
                  with a wrap, PROMPT saturated both ways with a 1,023-chip code
``ambiguity``     carrier at 225 degrees, inverted marker, status bit 8, decoy markers    marker search, gain control
                  with 29 of 32 signs inverted, exponent lowered from 9 to 8
``symbols``       15-chip code at two code periods per symbol with the symbols one        symbols, boundary search
                  period from the receiver's start, decoded, then the 7-chip code at
                  16 periods per symbol with the symbols 8, 5 and 0 periods off, marker
                  with all 32 signs, block abandoned by ACQ_RESTART, and 9 periods off
                  with idle symbols in pairs and the middle period of one in four
                  inverted, so that offset 9 has 33 sign changes against 16
``restart``       ACQ_RESTART, RX_EN cleared mid-block, loss of signal, code change       front-end control
``reset_core``    ``rst_n`` alone in mid-traffic, a write caught in flight, accesses      DR-3
                  during and right after the reset, registers at reset values,
                  ``presetn`` pulsed while ``rst_n`` is low, both resets with ``rst_n``
                  released first
``reset_apb``     ``presetn`` alone while receiving and decoding, an access in the first  DR-3, DR-9
                  ``pclk`` cycle after the release, nothing replayed, ``presetn`` at 30
                  points across a write with the register old or new and no other
                  changed, a write at 8 release points with and without a setup phase
================  ======================================================================  ==============================

All twelve runs pass on the RTL in 14.7 s of simulation together under the
sign-off command's bench check, which reports ``bench_decode_latency_cycles`` =
13,563. Front-end runs other than the workload send a sample every one to three
cycles, which the sample interface must accept, so that they stay short. The
runs ``control``, ``inject``, ``dr2`` and ``backpressure`` clock ``pclk`` at 40
MHz, which halves the time of an injected block. The handshake allows ``pclk``
up to twice ``clk_core``, and the other runs keep the 20 MHz access timing.

4 Unit benches
==============

``make unit`` runs four unit benches, listed below with what each compares.
Each bench ends with ``$fatal`` on a failure or on its watchdog, and its
recipe requires the bench's pass line. ``make unit-apb-bad`` and ``make
unit-frontend-bad``, which ``make unit`` runs too, show the APB and front-end
recipes failing on a seeded fault: a core port that changes ``reg_wdata``
after the strobe, and a symbol writer whose step word has the systematic and
parity fields swapped.

===================================  ================================================================
Bench                                Compares
===================================  ================================================================
``tests/unit/logmap_engine_tb.sv``   every engine output, ``beta_w0`` and ``alpha_end`` with the
                                     model over all half-iterations of a noisy, a clean and a
                                     saturating block
``tests/unit/decoder_tb.sv``         bytes, status, corrections and estimates of twelve blocks with
                                     the model, one of them held by ``dec_ready`` from byte 40 for
                                     40,000 cycles while the next completes and the one after is
                                     dropped, and the decode latency (13,496 cycles)
``tests/unit/apb_tb.sv``             the APB slave, handshake and register file against each reset
                                     alone (11 cases)
``tests/unit/frontend_tb.sv``        lock, stored words and inversion of back-to-back blocks at
                                     several offsets, steps and code rates
===================================  ================================================================

5 Mutants
=========

The sign-off command's mutant check passes: 29 of 30 mutants over all modules
and 19 of 20 in control logic are caught. The ``acquisition`` and ``symbols``
runs were each extended for one survivor. Each new check fails on its mutant in
the mutant bench (the sign-off command's mutated netlist with
``+signoff_mutant``) and passes without it. The ``symbols`` run, for example,
ends with ``BENCH FAIL`` at ``+signoff_mutant=4`` and with ``BENCH PASS`` when
the plusarg is left out. The survivors are listed below with the check that
now covers each or the reason why none does.

==========================================================  ===========================================
Mutant                                                      Result
==========================================================  ===========================================
``gain_byte`` load condition of the tracking loop inverted  ``acquisition``: at KP 3 and KI 1,
                                                            ``CARR_TRACK`` must step by
                                                            e(n) (2^KI + 2^KP) - e(n-1) 2^KP from one
                                                            dump to the next, with e taken from
                                                            ``PROMPT``. The reset gains leave the low
                                                            byte of both products at zero, which hid
                                                            the mutant
``max_star`` zero detect in the LLR tree of engine 1        equivalent. The term is that of bit 14, so
                                                            only differences from -16,384 to -16,369
                                                            are misread, while path sums of 12-bit
                                                            relative metrics and a 9-bit branch metric
                                                            stay within 4,352 in magnitude
bit 5 of the boundary search count at offset 9 stuck at 0   ``symbols``: symbols 9 periods off at 16
                                                            periods per symbol, idle symbols in pairs
                                                            (33 sign changes at offset 9) and the
                                                            middle period of one idle symbol in four
                                                            inverted (16 at offsets 1 and 2). The
                                                            mutant reads offset 9 as 1, takes
                                                            offset 1, half a symbol off, and misses
                                                            the marker. The flattened bit 47 is in
                                                            the count of offset 9, because offset 0
                                                            holds the top seven bits, so a boundary
                                                            at offset 6 could not show the mutant
bank ready flag with its epoch input stuck at one           not caught, and equivalent by the
                                                            reasoning below, which no tool has
                                                            proved. Without the epoch term the
                                                            flag also rises a cycle early when a
                                                            sample precedes the epoch sample by one
                                                            cycle. The true flag follows in the next
                                                            cycle and comes before the scan slot in
                                                            the scan control, so every scan starts in
                                                            the same cycle. After a dump that is not
                                                            scanned the bank is freed a cycle early,
                                                            but a load in that cycle needs an epoch
                                                            sample two cycles after the last one,
                                                            and a code period takes at least 7
                                                            samples during the search.
                                                            Lock times at one sample every one, two
                                                            and three cycles are the same with and
                                                            without the mutant
==========================================================  ===========================================

6 Scan and reset simulations
============================

The two simulations below run outside the sign-off command, which traces no
scan chain and runs no four-state check. Their files are in ``tests/scan/``
and ``tests/four_state/``, and their output goes to ``build/simchecks/``.

6.1 Scan flush
--------------

``make scan-flush`` copies a placed database (``SCAN_DB``, by default
``build/flow/place.odb``) and the ``scan_chains.txt`` beside it to
``build/simchecks/scan/``, writes a gate netlist from the copy with OpenROAD
and shifts a pattern through all eight chains in Verilator. Tap, fill, decap
and diode cells are left out of the netlist. The fanout buffers that carry the
name of the net they drive (3,238 in ``place.odb``) get the suffix ``_cell``
in the copy, because Verilog does not allow an instance and a net of the same
name in one scope and Verilator rejects the netlist otherwise. Cell models are
generated from the tt Liberty file by Yosys ``read_liberty``. That leaves out
the clock gates, which are modelled in ``tests/scan/clock_gate_cells.v``, and
the SRAM macros are shells with outputs at zero.

Before the build, ``tests/scan/chain_list.py`` checks that every flop of the
chain list is a scan flop in the netlist, that no scan flop is off the chains
and that no flop or latch without a scan twin is left. The bench then holds
``test_mode`` and ``scan_en`` high, asserts both resets for four cycles,
releases them and shifts for the longest chain plus 256 cycles. Each chain
receives 0110, a byte holding its number, and then a PRBS31 sequence from a
seed of its own. A chain passes when its own sequence appears at its own
output after exactly the length in the chain list, at no other offset, and in
every sample from then on. Flops on ``apb_clk`` and ``engine_clk`` share the
chains with flops on ``clk_core``, so the exact lengths also show that the
zero-delay clock multiplexer and clock gate cause no shift race.

The result on ``build/flow/place.odb`` of run 004 (commit 1a972ea) is given
below. The target takes 2 min 14 s to 2 min 40 s, almost all of it in the
Verilator build.

=====  ===============  ======  ========  =============  ======
Chain  Ports            Length  Observed  Bits compared  Result
=====  ===============  ======  ========  =============  ======
0      scan_in/out[0]   2,580   2,580     257            pass
1      scan_in/out[1]   2,580   2,580     257            pass
2      scan_in/out[2]   2,580   2,580     257            pass
3      scan_in/out[3]   2,580   2,580     257            pass
4      scan_in/out[4]   2,580   2,580     257            pass
5      scan_in/out[5]   2,580   2,580     257            pass
6      scan_in/out[6]   2,580   2,580     257            pass
7      scan_in/out[7]   2,580   2,580     257            pass
=====  ===============  ======  ========  =============  ======

``make scan-flush-bad`` runs the same flush on a copy of the netlist from
``tests/cases/make_bad_scan_netlist.py``, in which the flops halfway along
chains 2 and 5 take each other's scan data and one flop of chain 6 is bypassed.
The target passes only when the flush exits with an error on exactly those
chains, as it does::

    2      scan_in[2]   scan_out[2]    2580      none   257  FAIL  scan_in[5] arrives after 2580
    5      scan_in[5]   scan_out[5]    2580      none   257  FAIL  scan_in[2] arrives after 2580
    6      scan_in[6]   scan_out[6]    2580      2579   257  FAIL
    SCAN FLUSH FAIL: 3 of 8 chains

The flush leaves out the following.

* Shift timing and hold. The models have no delay and the placed database has
  no clock tree. The run on ``build/flow/final.odb`` (``make scan-flush
  SCAN_DB=build/flow/final.odb``) is still to be made.
* Capture with ``scan_en`` low, the reset pins under scan control and the SRAM
  macros.
* Unknown values, because Verilator has two states. Every flop starts at a
  random value instead.

6.2 Four-state reset check
--------------------------

``make four-state`` simulates the RTL of ``design.json`` in Icarus with the
kit's SRAM models and, for the clock gate and clock multiplexer, the kit's cell
models with ``FUNCTIONAL`` defined. Every variable starts at X. Both clocks run
from the start at their periods, ``rst_n`` is released after 16 ``clk_core``
cycles and ``presetn`` after 5 ``pclk`` cycles. All inputs stay at idle values
(``test_mode``, ``scan_en``, ``smp_valid``, ``psel`` and ``dec_ready`` low).
``dec_ready`` is low so that the output stage holds its registers rather than
clearing them on a handshake. From ``clk_core`` cycle 40 to cycle 4,000, every
output port is sampled at each falling edge of ``clk_core``, and any X or Z bit
is recorded with the first cycle in which it appears.

``tests/four_state/icarus_sources.py`` makes copies under
``build/simchecks/four_state/sources/`` of the files that Icarus cannot take
as they stand. Concurrent assertions are blanked, because Icarus runs none of
them and cannot parse the implication in ``logmap_engine.sv``. In
``llr_unit.sv``, assignments of a whole array of nets become loops over its
elements, because Icarus rejects them. The kit SRAM models print their memory
in a ``$display`` above its declaration, which Icarus cannot bind, so the
declaration is moved up. Every other file is used from ``rtl/``.

The result on the RTL of the working tree over commit 1a972ea is given below.
No port is unknown in any checked cycle, and the target takes under 8 s. The
committed RTL of 1a972ea gives the same result.

====================  =====  ===============
Port                  Width  Unknown cycles
====================  =====  ===============
``dec_valid``         1      0
``dec_data``          8      0
``dec_last``          1      0
``dec_status``        16     0
``sts_code_lock``     1      0
``sts_carrier_lock``  1      0
``prdata``            32     0
``pready``            1      0
``pslverr``           1      0
``scan_out``          8      0
====================  =====  ===============

``make four-state-bad`` runs the check on a copy from
``tests/cases/make_bad_reset_rtl.py`` in which ``dec_valid`` of
``output_stage.sv`` has no reset. The target passes only when the check exits
with an error on ``dec_valid`` alone, as it does::

    dec_valid             1            3961           40  00000001
    FOUR STATE FAIL: 1 of 10 ports unknown

The check leaves out the following.

* Registers without a reset whose X never reaches a port while the block is
  idle. With the reset removed from ``rx_en`` or ``dec_en`` of the register
  file, ``busy`` of the output stage or the acquisition state register, the
  check still passes. The state register is cleared by ``rx_en`` low, ``busy``
  and ``dec_en`` are masked by other idle terms, and an X on ``rx_en`` is
  hidden because an ``if`` on X takes the ``else`` branch in RTL simulation.
  With the reset removed from ``dec_valid``, ``dec_status`` or the APB
  ``prdata`` register, the check fails.
* Any traffic. No sample, APB access or block enters, so registers that the
  first transfer would load are not distinguished from reset ones.
* The gate netlist, which would show the opposite, pessimistic behaviour.

7 Not checked
=============

The following are not checked by any run.

* ``dec_data`` while ``dec_valid`` is low, because the interface leaves it free.
* Scan capture, and the scan shift of the final netlist (section 6.1).
* The repeat of the symbol boundary search after 3,200 symbols without a
  marker, which needs about 90,000 more cycles than a run can spend.
* A decoded block at 16 code periods per symbol, which takes 698,000 cycles
  (about 12 s) of the 7-chip code at a sample per cycle. The ``symbols`` run
  decodes a block at two periods per symbol and checks only the marker at 16.
* Functional gate-level simulation and coverage, which wait for the final
  netlist.
