.. ---------------------------------------------------------------------------
.. interface.rst  Cecina-TCR ports, registers and their timing
.. ---------------------------------------------------------------------------

========================================
Cecina-TCR port and register interface
========================================

1 Interface
===========

Cecina-TCR has four interfaces. Samples enter on a valid-only stream, and
decoded blocks leave as bytes on a valid/ready stream with a status word on the
last byte of each block. Two flags report code and carrier lock. These three
work on ``clk_core``. Configuration and status use a 32-bit APB3 slave on
``pclk``, which is asynchronous to ``clk_core``. The registers themselves are
in the ``clk_core`` domain and are reached through a four-phase handshake, so
each domain can be reset while the other runs.

The algorithms behind the registers are given in ``doc/specification.rst``.
This document gives everything that is seen at the ports and in the registers.

2 Ports
=======

The ports are listed below. Inputs are sampled on the rising edge of the clock
named, and every output is driven by a register clocked by it. No signal pin is
placed on the long north and south edges.

=====================  =====  =====  ========  ====  =============================================
Port                   Dir    Width  Clock     Edge  Function
=====================  =====  =====  ========  ====  =============================================
``clk_core``           in     1      (clock)   west  core clock
``rst_n``              in     1      (async)   west  core reset, active low
``smp_valid``          in     1      clk_core  west  sample valid
``smp_i``              in     8      clk_core  west  in-phase sample, two's complement
``smp_q``              in     8      clk_core  west  quadrature sample, two's complement
``dec_valid``          out    1      clk_core  east  decoded byte valid
``dec_ready``          in     1      clk_core  east  decoded byte accepted
``dec_data``           out    8      clk_core  east  decoded byte
``dec_last``           out    1      clk_core  east  last byte of a block
``dec_status``         out    16     clk_core  east  block status, valid with ``dec_last``
``sts_code_lock``      out    1      clk_core  east  code tracking locked
``sts_carrier_lock``   out    1      clk_core  east  carrier tracking locked
``pclk``               in     1      (clock)   east  APB clock
``presetn``            in     1      (async)   east  APB reset, active low
``paddr``              in     12     pclk      east  byte address
``psel``               in     1      pclk      east  select
``penable``            in     1      pclk      east  access phase
``pwrite``             in     1      pclk      east  write
``pwdata``             in     32     pclk      east  write data
``prdata``             out    32     pclk      east  read data
``pready``             out    1      pclk      east  transfer complete
``pslverr``            out    1      pclk      east  transfer error
``test_mode``          in     1      (static)  west  test mode, low in operation
``scan_en``            in     1      clk_core  west  scan shift enable
``scan_in``            in     8      clk_core  west  scan chain inputs
``scan_out``           out    8      clk_core  east  scan chain outputs
=====================  =====  =====  ========  ====  =============================================

``test_mode`` and ``scan_en`` must be held low in operation. With ``test_mode``
high, the APB side is clocked from ``clk_core`` and both resets act without
synchronization, which serves scan only.

3 Clocks and resets
===================

3.1 Clocks
----------

The two clocks are listed below. The access timing of section 6.1 holds at
these frequencies.

============  =====================================  ==========================
Clock         Frequency                              Domain
============  =====================================  ==========================
``clk_core``  81.84 MHz (constrained at 12.218 ns)   every port but APB
``pclk``      20 MHz, asynchronous to ``clk_core``   APB ports
============  =====================================  ==========================

``pclk`` can be stopped between transfers.

3.2 Reset structure
-------------------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. A release therefore acts two rising
edges of that domain's clock after the port rises, or three when the first
stage resolves late. Neither reset acts directly on a register of the other
domain. The other end of the register handshake learns of a reset through a
two-stage synchronizer and drops its part of the handshake on its own clock
edge, so no register access survives a reset of either domain and a register
write is never cut short. The reach of each reset is listed below.

=============  ===========================================  =====================================
Reset          Resets                                       Keeps running
=============  ===========================================  =====================================
``rst_n``      every ``clk_core`` register, every           the APB slave
               configuration register, both ends of the
               handshake
``presetn``    the APB slave, both ends of the handshake    reception, decoding, output,
                                                            configuration
=============  ===========================================  =====================================

3.3 Core reset alone
--------------------

While ``rst_n`` is low, ``dec_valid``, ``dec_status``, ``sts_code_lock`` and
``sts_carrier_lock`` are low. Reception, decoding and output stop, every
register returns to its reset value, and the blocks in the symbol buffer are
discarded. After the release the sequence number and both counts of
``BLOCK_COUNT`` start from 0, ``EST_RESULT`` reads 0x0000_0100, and the first
decoded block is decoded with C = 256 and S = 0.

The APB slave stays out of reset and answers every access. What an access sees
depends on when it meets ``rst_n``, as the table below gives. The access phase
starts in the ``pclk`` cycle after the setup phase, and the slave also takes an
access phase that it sees without a setup phase.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Response
   * - ``rst_n`` falls before ``pready`` has risen
     - ``pready`` with ``pslverr`` within six wait states. An access whose
       acknowledge reaches the slave in the two or three ``pclk`` edges that
       the slave needs to learn of the reset completes normally instead. The
       access is never executed after the release. A write that reached its
       register before the reset is undone by it.
   * - ``rst_n`` falls after ``pready`` has risen
     - The response stands, and the reset then sets every register to its
       reset value.
   * - Access phase starts while ``rst_n`` is low, and ``rst_n`` rises after
       the first cycle of the access phase or not at all
     - ``pready`` with ``pslverr`` after four wait states, no effect,
       ``prdata`` 0.
   * - ``rst_n`` rises during the first cycle of the access phase
     - Either served normally or answered with ``pslverr`` without effect.
   * - ``rst_n`` rises before the access phase starts
     - Served normally, with up to three extra wait states.

The slave learns that the core has left reset three ``pclk`` edges after
``rst_n`` rises, and that it has entered reset two edges after ``rst_n`` falls,
each one edge later when a synchronizer resolves late.
An access that finds the core in reset is therefore held for three more cycles
before it is refused, so an access that starts right after the release is
served. A served access completes as if its access phase had started
in the first cycle in which the slave sees the core out of reset.

3.4 APB reset alone
-------------------

``presetn`` changes no configuration and no state of reception, decoding or
output. While ``presetn`` is low, ``pready``, ``pslverr`` and ``prdata`` are low,
and ``psel`` and ``penable`` are ignored. A transfer that ``presetn`` cuts gets no
response. If it was a write, it may or may not have taken effect, depending on
whether the core end took the request in the two or three ``clk_core`` cycles
that it needs to learn of the reset. A write that takes effect is applied whole
with one register strobe, and no other configuration changes. The transfer is
never executed after the release.

The slave leaves reset two ``pclk`` edges after ``presetn`` rises. From then on it
takes ``psel`` with ``penable`` as an access even if it did not see the setup
phase, so an access whose setup phase falls in the first ``pclk`` cycle after
``presetn`` rises is served normally. The slave holds it with ``pready`` low
until the core end reports that it has finished any access cut by the reset,
and never refuses it for that. At the clocks of section 3.1 it completes two
cycles later than an access phase that starts in the first cycle in which the
slave is out of reset. The slave does not remember a transfer across
``presetn``. If ``psel`` and ``penable`` are still high when it leaves reset,
they start a new transfer, which is executed.

3.5 Both resets
---------------

When both resets are asserted, the block behaves as after ``rst_n`` once both are
released. An access is served from the later of the two releases, as sections
3.3 and 3.4 give.

4 Sample input
==============

A sample is taken in every ``clk_core`` cycle in which ``smp_valid`` is high, and
``smp_i`` and ``smp_q`` are ignored in other cycles. The ports are registered with
no logic in front. Samples have no back-pressure, and a sample is accepted in
every cycle, although the nominal rate is one sample every four cycles (20.46
Msps, two samples per chip). Code tracking needs at least one cycle without a
sample in every code period, because a code advance is made in such a cycle.
While ``CTRL.RX_EN`` is low every sample is ignored.

The front end expects a BPSK signal spread by the code of ``CODE_CFG``,
``CODE_TAPS`` and ``CODE_INIT``. The code advances by ``CODE_FREQ`` / 2^32 chips
per sample, so the reset value gives two samples per chip. Each block is sent
as the 32-symbol sync marker, 3,072 data symbols and 12 tail symbols, in the
order given in section 4.4 of ``doc/specification.rst``.

5 Decoded stream and block status
=================================

5.1 Byte stream
---------------

A decoded block leaves as 128 bytes on ``dec_data``. Byte n holds decoded bits
8n to 8n + 7, with bit 8n in ``dec_data[7]``. A byte is transferred in a cycle
in which ``dec_valid`` and ``dec_ready`` are both high. The rules below hold at
every cycle.

* Once ``dec_valid`` is high it stays high, with ``dec_data``, ``dec_last`` and
  ``dec_status`` unchanged, until the byte is transferred.
* With ``dec_ready`` high the bytes of a block follow one per cycle.
* ``dec_last`` is high on byte 127 only.
* ``dec_status`` holds the block status on byte 127 and is zero in every other
  cycle.
* ``dec_last`` is low while ``dec_valid`` is low, and ``dec_data`` then has no
  meaning.

After the transfer of byte 127, the decoder takes the next block only when
the code-aided estimator has finished with this one, so a block held back
by ``dec_ready`` delays the next decode but never loses a decision. A block
that starts while one block is held and the other waits full is dropped and
reported as section 5.2 gives. Blocks leave
in the order in which they were completed in the symbol buffer. The decode
latency is given in section 5.7 of ``doc/specification.rst``.

5.2 Block status
----------------

The status word on byte 127 is formed, and the decoded count of
``BLOCK_COUNT`` rises, in the cycle in which ``STATUS[8]`` (decoder busy)
falls. It is listed below.

=======  ========================================================================
Bits     Content
=======  ========================================================================
7:0      sequence number, 0 for the first block decoded after ``rst_n``,
         incremented for every decoded block and wrapping from 255 to 0
8        the marker was received inverted (always 0 for an injected block)
9        the block was injected over APB
10       at least one block was dropped after the previous status was formed
         and before this one
11       the engines applied the estimate of a previous block
15:12    iterations performed (``CTRL.ITER`` sampled at the start of the decode,
         0 counted as 1)
=======  ========================================================================

A dropped block takes no sequence number. A block dropped while block n is
being decoded is reported in block n's status, and one dropped after block n's
decode has ended is reported in the status of the next decoded block. Bit 11 is
set when ``CTRL.EST_EN`` was set at the start of the decode and the estimator
had finished at least one block since ``rst_n``. It is clear for the first
block after ``rst_n`` even with ``CTRL.EST_EN`` set.

5.3 Lock flags
--------------

The lock flag ports follow the lock detectors of ``STATUS`` with the lag listed
below. Both are low while the front end is not tracking.

======================  ==============  ===========================
Port                    Follows         Lag in ``clk_core`` cycles
======================  ==============  ===========================
``sts_code_lock``       ``STATUS[0]``   2
``sts_carrier_lock``    ``STATUS[1]``   2
======================  ==============  ===========================

The second cycle is an output register beside the pins on the east edge,
since the front end that sets the flags sits at the west edge.

6 Registers
===========

6.1 Access
----------

Registers are 32 bits wide at word-aligned byte addresses, and ``paddr[1:0]`` is
ignored. The map occupies 0x000 to 0x058. An access to any other address up to
0xFFC completes with ``pslverr`` set and has no effect. A write to a read-only
register is ignored and completes without error. A write-only register reads as
0. Bits that the map does not list read as 0 and ignore writes.

A transfer has four wait states, so ``pready`` is high in the fifth cycle of
the access phase. A synchronizer that resolves late adds one wait state.
``pslverr`` is set only for an unmapped address and in the reset cases of
section 3. The slave serves one access at a time, in the order of the
transfers. A write is applied in the core before ``pready`` rises. A read
returns the register's value in one ``clk_core`` cycle between the start of the
access phase and ``pready``, and all fields of one register come from that one
cycle.

6.2 Register map
----------------

The registers are listed below. RW registers hold what was written, RO
registers are driven by the design, and WO registers start an action.

=======  =================  ====  ============  ====================================================
Address  Name               Type  Reset         Fields
=======  =================  ====  ============  ====================================================
0x000    ``ID``             RO    0x5443_5201   block identifier
0x004    ``CTRL``           RW    0x0000_0C00   [0] RX_EN, [1] DEC_EN, [2] EST_EN, [3] AGC_EN,
                                                [4] INJECT, [11:8] ITER, [16] ACQ_RESTART
0x008    ``STATUS``         RO    0x0000_0000   [0] code lock, [1] carrier lock, [3:2] front-end
                                                state, [5:4] half A, [7:6] half B, [8] decoder
                                                busy, [9] output busy, [10] estimator busy,
                                                [11] receiving
0x00C    ``CODE_CFG``       RW    0x0000_0003   [3:0] DEGREE, [7:4] SYM_PERIODS
0x010    ``CODE_TAPS``      RW    0x0003_0005   [9:0] TAPS1, [25:16] TAPS2
0x014    ``CODE_INIT``      RW    0x0001_0001   [9:0] INIT1, [25:16] INIT2
0x018    ``CARR_FREQ``      RW    0x0000_0000   [31:0] carrier frequency word
0x01C    ``CODE_FREQ``      RW    0x8000_0000   [31:0] code frequency word
0x020    ``ACQ_CFG``        RW    0x0700_0300   [15:0] THRESH, [20:16] BINS, [27:24] DWELL
0x024    ``ACQ_STEP``       RW    0x0010_0000   [31:0] frequency bin step
0x028    ``LOOP_CFG``       RW    0x000B_0A0F   [4:0] KP, [12:8] KI, [20:16] DLL
0x02C    ``LOCK_CFG``       RW    0x0000_0050   [15:0] THRESH
0x030    ``SYM_CFG``        RW    0x0000_1E03   [4:0] SHIFT, [13:8] MARKER_THRESH
0x034    ``MARKER``         RW    0x1ACF_FC1D   [31:0] sync marker
0x038    ``EST_CFG``        RW    0x0000_0008   [5:0] TARGET
0x03C    ``EST_RESULT``     RO    0x0000_0100   [9:0] C, [25:16] S
0x040    ``BLOCK_COUNT``    RO    0x0000_0000   [15:0] decoded, [31:16] dropped
0x044    ``CARR_TRACK``     RO    0x0000_0000   [31:0] carrier frequency word in use
0x048    ``CODE_TRACK``     RO    0x8000_0000   [31:0] code frequency word in use
0x04C    ``PROMPT``         RO    0x0000_0000   [15:0] prompt I, [31:16] prompt Q
0x050    ``INJ_ADDR``       RO    0x0000_0000   [10:0] next injection address
0x054    ``INJ_DATA``       WO    (none)        [31:0] injection word
0x058    ``INJ_CMD``        WO    (none)        [0] START, [1] COMMIT, [12:8] EXPONENT
=======  =================  ====  ============  ====================================================

The reset values of the code, acquisition, loop, lock and symbol registers suit
the 7-chip test code of section 11 of ``doc/specification.rst``.

6.3 Control and status
----------------------

The fields of ``CTRL`` are listed below.

=============  ======  ==========================================================================
Field          Bits    Meaning
=============  ======  ==========================================================================
RX_EN          0       receive. Rising starts the search, and low holds the front end idle
DEC_EN         1       take waiting blocks for decoding
EST_EN         2       apply the latest estimate to the next decoded block
AGC_EN         3       adjust the scale exponent after every received block
INJECT         4       take blocks from APB (section 7) instead of the front end
ITER           11:8    iterations per block, 1 to 15, with 0 taken as 1
ACQ_RESTART    16      write 1 to restart the search, reads 0
=============  ======  ==========================================================================

A write of ``CTRL`` with ACQ_RESTART set also writes every other field of
``CTRL``. The fields of ``STATUS`` are listed below.

=============  ======  ==========================================================================
Field          Bits    Meaning
=============  ======  ==========================================================================
code lock      0       code lock detector (section 3.10 of ``doc/specification.rst``)
carrier lock   1       carrier lock detector
front end      3:2     0 idle, 1 search, 2 verification, 3 tracking
half A         5:4     symbol buffer half A: 0 free, 1 filling, 2 full, 3 held
half B         7:6     symbol buffer half B, coded as half A
decoder busy   8       a block is being decoded
output busy    9       a block is being sent on ``dec_data``
estimator      10      the estimator is running
receiving      11      the front end is receiving a block, from its marker to its last word
=============  ======  ==========================================================================

A half is full while its block waits for the decoder and held from the start
of its decode until the estimator has finished with it. At most one half is
held at a time. The held half returns to free in the same cycle in which
``EST_RESULT`` takes the new estimate. ``STATUS[11]`` shows blocks of the front
end also while ``CTRL.INJECT`` is set.

6.4 Front-end configuration
---------------------------

The front-end registers are listed below. Energies are in the units of section
3.5 of ``doc/specification.rst``. A frequency word F turns the phase by
F / 2^32 cycles per sample, so one unit is 4.76 mHz at 20.46 Msps.

=====================  ========================================================================
Field                  Meaning
=====================  ========================================================================
CODE_CFG.DEGREE        degree n of both code registers, 3 to 10 (below 3 taken as 3, above 10
                       as 10). The code period is L = 2^n - 1 chips
CODE_CFG.SYM_PERIODS   M - 1, where a symbol spans M code periods (1 to 16)
CODE_TAPS              feedback taps of register 1 (TAPS1) and register 2 (TAPS2), bit i for
                       register bit i
CODE_INIT              start states of register 1 (INIT1) and register 2 (INIT2)
CARR_FREQ              carrier frequency word. A carrier whose phase advances by F per sample
                       is removed
CODE_FREQ              code frequency word. The code steps one chip for each carry of a 32-bit
                       accumulator that adds F per sample
ACQ_CFG.THRESH         detection threshold on the sum of the DWELL + 1 energies of one
                       correlator over a dwell, 0 to 65,535
ACQ_CFG.BINS           frequency bins searched on each side of bin 0, 0 to 31
ACQ_CFG.DWELL          scans per dwell less one, 0 to 15
ACQ_STEP               bin spacing as a frequency word (the reset value is about 5.0 kHz)
LOOP_CFG.KP            Costas proportional shift. The error is multiplied by 2^min(KP, 16)
LOOP_CFG.KI            Costas integral shift, 2^min(KI, 16)
LOOP_CFG.DLL           code loop shift, 2^min(DLL, 16)
LOCK_CFG.THRESH        code lock threshold on one period's prompt energy, 0 to 65,535
SYM_CFG.SHIFT          scale exponent e, 0 to 31, loaded while RX_EN is low
SYM_CFG.MARKER_THRESH  number of the 32 marker signs that must agree (or disagree, for an
                       inverted marker). Values above 32 never match
MARKER                 sync marker, sent from bit 31 first, bit value 0 sent as +1
=====================  ========================================================================

6.5 Estimator, counters and track values
----------------------------------------

The remaining fields are listed below.

==================  ==========================================================================
Field               Meaning
==================  ==========================================================================
EST_CFG.TARGET      target amplitude of a corrected LLR in LLR units (a quarter nat),
                    sampled when the estimator starts
EST_RESULT.C, .S    10-bit two's complement coefficients of the latest estimate, 256 = 1.0.
                    Updated when the estimator finishes a block, whatever EST_EN is
BLOCK_COUNT         blocks decoded ([15:0]) and blocks dropped ([31:16]), each saturating at
                    0xFFFF. The decoded count includes a block from the cycle in which its
                    status is formed, before its first byte is offered
CARR_TRACK          CARR_FREQ plus 0 while idle, the bin offset while searching and verifying,
                    or the Costas loop output while tracking. The upper half takes the carry
                    of the lower half one cycle later
CODE_TRACK          CODE_FREQ plus the code loop output while tracking, CODE_FREQ otherwise,
                    with halves as CARR_TRACK
PROMPT              I and Q sums of the latest prompt dump while tracking, saturated to 16 bits.
                    Held when tracking ends
==================  ==========================================================================

6.6 When a write takes effect
-----------------------------

A write takes effect in the ``clk_core`` cycle in which it is applied, except
for the fields listed below.

================================  ==============================================================
Field                             Takes effect
================================  ==============================================================
CTRL.ITER, CTRL.EST_EN            sampled when a block's decode starts
CTRL.DEC_EN                       checked before each decode starts. A decode in progress runs
                                  to its end, with output and estimation
CTRL.AGC_EN                       checked when a received block ends
CTRL.RX_EN cleared                front end idle at once, code restarted, locks cleared, a block
                                  being received is abandoned
CTRL.INJECT changed               a block being written is abandoned (section 8)
CTRL.ACQ_RESTART, CODE_CFG,       search restarted from bin 0, locks cleared, a block being
CODE_TAPS, CODE_INIT              received is abandoned. Every write of the code registers acts,
                                  even with an unchanged value. With RX_EN low, nothing restarts
ACQ_CFG, ACQ_STEP                 used at the next scan and decision, so a search in progress
                                  continues with a mix of old and new values until it is
                                  restarted
SYM_CFG.SHIFT                     loaded into the exponent only while RX_EN is low
EST_CFG.TARGET                    sampled when the estimator starts
================================  ==============================================================

An abandoned block frees its half, is not counted in ``BLOCK_COUNT`` and leaves
the exponent unchanged. Blocks that are full or held are not affected.

7 Block injection
=================

With ``CTRL.INJECT`` set, the front end's blocks are ignored and blocks are
written over APB instead. The front end keeps running, its blocks are not
counted as dropped, and ``CTRL.AGC_EN`` still adjusts the exponent after each of
them. While ``CTRL.INJECT`` is clear, writes of ``INJ_DATA`` and ``INJ_CMD`` are
ignored and ``INJ_ADDR`` does not change.

The commands are listed below.

===================  =========================================================================
Command              Action
===================  =========================================================================
``INJ_CMD.START``    abandons a block that is being injected, then claims half A if it is free,
                     otherwise half B. When no half is free, the block is counted as dropped.
                     Clears ``INJ_ADDR`` in either case. Only START and ``rst_n`` clear
                     ``INJ_ADDR``
``INJ_DATA``         stores the word at ``INJ_ADDR`` if a half was claimed, and increments
                     ``INJ_ADDR`` in either case, which stops at 2,047
``INJ_CMD.COMMIT``   hands the claimed block to the decoder with exponent ``INJ_CMD.EXPONENT``
                     from the same write, the inversion flag clear and the injected flag set.
                     Ignored when no half is claimed
===================  =========================================================================

``INJ_ADDR`` k from 0 to 1,023 takes the step word of trellis step k in the
layout of section 4.6 of ``doc/specification.rst``. ``INJ_ADDR`` 1,024 to 1,035 takes the
tail symbols in the order of section 4.4 there, each as ``{r[3:0], x[5:0]}`` in
bits 9:0, with bits 31:10 ignored. A write at 1,036 to 2,047 stores nothing. Words not written since the
START hold unknown values. A write with both START and COMMIT set acts as START
alone. A committed block is then handled exactly like a received one, and it
takes its place in the decode order when it is committed. The abandoned half,
when START meets a block being injected, counts as free for that START.

8 Requests that meet
====================

Each case in which two requests can meet on one address or resource is listed
below with its outcome. "Either" marks a case whose order is free, with both
outcomes allowed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - ``rst_n`` asserted while a block is being sent
     - ``dec_valid`` falls at once. The block ends without ``dec_last`` and is
       not sent again.
   * - ``presetn`` asserted while a block is received, decoded or sent
     - Not affected.
   * - APB access while ``rst_n`` is low
     - ``pslverr`` after four wait states, no effect (section 3.3).
   * - ``rst_n`` asserted during an APB access
     - ``pslverr`` within six wait states, unless ``pready`` had risen or the
       acknowledge reaches the slave before it learns of the reset (section
       3.3), which completes the access normally. Never executed
       after the release. A write that reached its register is undone by the
       reset.
   * - APB access around the release of ``rst_n``
     - Served if ``rst_n`` rises before the access phase starts. Either served
       or refused with ``pslverr`` and no effect if it rises in the first cycle
       of the access phase. Refused if it rises later.
   * - ``presetn`` asserted during an APB access
     - No response. Either executed whole or not for a write, never executed
       later. No other register changes.
   * - APB access in the first ``pclk`` cycle after ``presetn`` rises
     - Served, with or without a setup phase, six wait states after the slave
       leaves reset at the clocks of section 3.1. Never refused with
       ``pslverr``.
   * - ``psel`` and ``penable`` held high across the release of ``presetn``
     - Taken as a new transfer and executed.
   * - Marker found, or ``INJ_CMD.START`` written, while no half is free
     - The block is dropped. ``BLOCK_COUNT[31:16]`` counts it and bit 10 of the
       next status formed reports it. The waiting and held blocks are not
       affected. No half is free when one is held and the other full, or both
       are full.
   * - Two halves full at once
     - Decoded in the order in which they became full.
   * - ``dec_ready`` low with a block waiting
     - The waiting block stays full and its decode starts only after byte 127
       of the current block is transferred and the estimator has finished,
       however long the stall. Markers found meanwhile with no half free are
       dropped and reported in the waiting block's status.
   * - ``CTRL.DEC_EN`` cleared during a decode
     - The block is decoded, sent and estimated. No further block is taken, so
       received blocks fill the free halves and are then dropped.
   * - ``CTRL.RX_EN`` cleared while a block is received
     - The block is abandoned and its half freed. Not counted, no exponent
       change. Full and held blocks continue.
   * - ``CTRL.ACQ_RESTART`` or a code register written while tracking
     - Search restarts from bin 0, both locks fall, and a block being received
       is abandoned.
   * - ``CARR_FREQ``, ``CODE_FREQ``, ``LOOP_CFG``, ``LOCK_CFG`` or ``MARKER``
       written while receiving
     - Applied at once. The block continues unless the change costs code lock,
       which restarts the search and abandons it.
   * - ``CTRL.INJECT`` changed while a block is written
     - The block being written, from either source, is abandoned and its half
       freed. If the change meets the marker or the last word of a front-end
       block, that block is either kept whole or lost without being counted. It
       is never stored in part.
   * - ``INJ_CMD.START`` while a block is injected
     - The block is abandoned and START claims a half, the abandoned one
       included.
   * - ``INJ_CMD`` with START and COMMIT set
     - Acts as START alone.
   * - ``CTRL.EST_EN`` changed between blocks
     - Sampled at the next decode start. The estimator runs after every block,
       so setting EST_EN applies the estimate of the latest estimated block,
       rescaled for the exponent, and sets status bit 11.
   * - ``CTRL.ITER`` changed during a decode
     - The block keeps the value sampled at its decode start. The next block
       uses the new value.
   * - ``EST_CFG.TARGET`` changed during an estimation
     - Used from the next estimation.
   * - ``SYM_CFG.SHIFT`` written while ``CTRL.RX_EN`` is high
     - No effect until RX_EN is low.
   * - Marker search where both the agreeing and the disagreeing count reach
       MARKER_THRESH (MARKER_THRESH up to 16)
     - Taken as an upright marker.
   * - Register write and a status change in one cycle
     - No register is both written over APB and updated by the design, so no
       write is lost. A read returns either the old or the new status.
   * - Reading ``BLOCK_COUNT`` while a block completes
     - Either the count before or after the increment. Both halves come from
       the same cycle. A read after a block's byte 127 includes that block.
   * - Reading ``EST_RESULT`` while an estimate completes
     - Either the old or the new estimate. A read after ``STATUS`` has shown the
       held half free returns the new one.
   * - Reading ``CARR_TRACK`` or ``CODE_TRACK`` while it changes
     - In the cycle after a change the upper half can still hold the carry of
       the previous lower half, so a read can differ from the new word by
       0x1_0000. Two reads that agree give a consistent word if the word
       changed at most once between them. While tracking it changes once in
       every code period.
   * - ``INJ_CMD.START`` or a marker in the cycle in which the held half is
       freed
     - Either. The start claims the freed half, or it finds the half still
       held and takes the other half, or is dropped when that one is not free.
   * - ``CTRL.DEC_EN`` cleared as a full block is taken
     - Either. The block is taken, or it waits until ``DEC_EN`` is set again.
