.. ---------------------------------------------------------------------------
.. specification.rst  Cecina-TCR block specification
.. ---------------------------------------------------------------------------

=================================
Cecina-TCR telecommand receiver
=================================

1 Overview
==========

Cecina-TCR is the telecommand receiver of a deep-space transponder. It takes
8-bit I/Q samples of a 10.23 Mcps BPSK uplink at two samples per chip,
acquires and tracks the spreading code and the carrier, turns each symbol into
a 6-bit log-likelihood ratio (LLR) and decodes 1,024-bit blocks of the LTE
rate-1/3 turbo code with two log-MAP engines. Decoded bytes leave on a
valid/ready stream with a block status word. Configuration uses APB3 on its
own clock.

The block is implemented flat as one level, ``cecina_tcr``, on sky130hd with
six kit SRAM macros. Data flows from west to east: samples enter on the west
edge, and the decoded stream, status and APB sit on the east edge.

The receiver works in four steps, repeated for every block:

1. The front end mixes the samples to baseband, correlates them against the
   local Gold code in ``NUM_CORR`` parallel correlators, acquires code phase
   and frequency and then tracks both with a Costas loop and a delay-locked
   loop.
2. Symbol accumulation forms one symbol per code period times 1 to 16, scales
   it to a 6-bit LLR with a 4-bit quadrature residual, finds the 32-symbol
   sync marker and writes the block into one half of a ping-pong symbol
   buffer.
3. The decoder runs 12 iterations (programmable) of two constituent log-MAP
   decoders, each split over two engines that work on the two halves of the
   block at one trellis step per cycle. The last half-iteration writes the
   hard decisions into a 1,024-bit decision register.
4. The output stage sends the 128 bytes. A code-aided estimator then
   correlates the re-encoded decisions with the stored symbols and computes a
   phase and scale correction, which the engines apply to the next block.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, listed in the table below.

=============  ===============================  =====================================
Clock          Frequency                        Domain
=============  ===============================  =====================================
``clk_core``   81.84 MHz (constrained 12.218 ns)  every unit but the APB slave
``pclk``       20 MHz, asynchronous             APB slave and handshake request side
=============  ===============================  =====================================

``clk_core`` is eight times the chip rate and four times the nominal sample
rate. The ``pclk`` domain and ``clk_core`` exchange register accesses only
through a four-phase request and acknowledge handshake (section 6.2).

2.2 Resets
----------

Each clock has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer in its own domain.

=============  ==================================================================
Reset          Effect
=============  ==================================================================
``rst_n``      resets every ``clk_core`` register, the configuration registers
               and both ends of the APB handshake
``presetn``    resets the APB slave and both ends of the APB handshake
=============  ==================================================================

A reset of one domain alone behaves as follows.

* ``rst_n`` alone: reception, decoding and output stop and return to their
  reset state, every configuration register returns to its reset value, and
  any block in the buffers is discarded. The APB slave stays out of reset.
  While ``clk_core`` is in reset, and until its synchronizer has released it,
  an APB access completes in its access phase with ``pslverr`` set and has no
  effect. An access whose request was already raised when ``rst_n`` was
  asserted also completes with ``pslverr`` set, and is never executed after
  the release.
* ``presetn`` alone: reception, decoding and output continue with the
  configuration that they have. The APB slave holds ``pready`` low while
  ``presetn`` is asserted and accepts nothing. The core end of the handshake
  is cleared, so no register access is executed because of the reset. An
  access in the first ``pclk`` cycle after ``presetn`` rises completes
  normally.

Because each reset clears both ends of the handshake and the request is
raised only while the core end reports that it is out of reset, no access is
lost silently or replayed.

2.3 Modes
---------

The two modes of the sign-off configuration are listed below.

==============  ===========================================  ==========================
Mode            Clocks                                       Case analysis
==============  ===========================================  ==========================
``func``        ``clk_core`` 12.218 ns, ``pclk`` 50 ns       ``test_mode`` 0, ``scan_en`` 0
``scan_shift``  ``clk_core`` 50 ns drives every scan flop    ``test_mode`` 1, ``scan_en`` 1
==============  ===========================================  ==========================

With ``test_mode`` high, a clock multiplexer clocks the ``pclk`` domain from
``clk_core``, both reset synchronizers pass their port through, and every
clock gate is enabled through its test input. Eight scan chains run from
``scan_in[7:0]`` to ``scan_out[7:0]``. They are inserted by the flow, so the
RTL ties ``scan_out`` low.

3 Ports
=======

The ports are listed below. Inputs are sampled on the rising edge of the
clock named, and outputs change after it.

=====================  =====  ======  ========  =============================================
Port                   Dir    Width   Clock     Function
=====================  =====  ======  ========  =============================================
``clk_core``           in     1       --        core clock
``rst_n``              in     1       --        core reset, active low
``smp_valid``          in     1       clk_core  sample valid
``smp_i``              in     8       clk_core  in-phase sample, two's complement
``smp_q``              in     8       clk_core  quadrature sample, two's complement
``dec_valid``          out    1       clk_core  decoded byte valid
``dec_ready``          in     1       clk_core  decoded byte accepted
``dec_data``           out    8       clk_core  decoded byte
``dec_last``           out    1       clk_core  last byte of a block
``dec_status``         out    16      clk_core  block status, valid with ``dec_last``
``sts_code_lock``      out    1       clk_core  code tracking locked
``sts_carrier_lock``   out    1       clk_core  carrier tracking locked
``pclk``               in     1       --        APB clock
``presetn``            in     1       --        APB reset, active low
``paddr``              in     12      pclk      byte address
``psel``               in     1       pclk      select
``penable``            in     1       pclk      access phase
``pwrite``             in     1       pclk      write
``pwdata``             in     32      pclk      write data
``prdata``             out    32      pclk      read data
``pready``             out    1       pclk      transfer complete
``pslverr``            out    1       pclk      transfer error
``test_mode``          in     1       --        test mode, static
``scan_en``            in     1       clk_core  scan shift enable
``scan_in``            in     8       clk_core  scan chain inputs
``scan_out``           out    8       clk_core  scan chain outputs
=====================  =====  ======  ========  =============================================

4 Receiver front end
====================

4.1 Samples
-----------

A sample is taken in every cycle in which ``smp_valid`` is high. The nominal
rate is one sample every four cycles (20.46 Msps, two per chip), but the
front end accepts a sample in every cycle. Samples have no back-pressure.
While ``CTRL.RX_EN`` is low the front end ignores samples.

4.2 Carrier NCO and mixer
-------------------------

A 32-bit phase accumulator advances by the carrier frequency word for each
sample. The frequency word is ``CARR_FREQ`` plus the acquisition bin offset
plus the Costas loop correction. The top bits of the phase address a sine and
cosine table, and a complex multiplier rotates each sample to baseband by
multiplying it with exp(-j 2 pi phase / 2^32). A received carrier whose phase
advances by ``CARR_FREQ`` per sample is therefore removed.

4.3 Code generator
------------------

The local code is the XOR of two Fibonacci shift registers R1 and R2 of
``n`` = ``CODE_CFG.DEGREE`` (3 to 10) bits, with feedback taps ``CODE_TAPS``
and start states ``CODE_INIT``. The chip is R1[0] xor R2[0], and each chip
step updates both registers as

.. code-block:: text

   fb = parity(R & TAPS)
   R  = (R >> 1) | (fb << (n - 1))

Both registers restart from their start states every L = 2^n - 1 chips, so
the code period is L chips whatever the taps. The chip after a restart is
chip 0 of the code period. A
32-bit code NCO advances by the code frequency word (``CODE_FREQ`` plus the
delay-locked loop correction) for each sample and steps the code by one chip
on each carry out. With the reset value 0x8000_0000 the code steps once every
two samples.

A tap delay line holds the code chip of the last ``NUM_CORR`` + 2 samples,
so neighbouring taps lie half a chip apart. Taps 0, 1 and 2 are early,
prompt and late.

4.4 Correlator bank
-------------------

Each of the ``NUM_CORR`` correlators integrates the baseband I and Q samples
multiplied by its tap's chip (+1 for chip 0, -1 for chip 1) and dumps the
sums at the code epoch, the sample at which the prompt tap starts a code
period. The samples travel along the bank on a pipelined bus.

4.5 Acquisition and tracking
----------------------------

Acquisition searches code phase and frequency. For each frequency bin (0, +1,
-1, +2, -2, up to ``ACQ_CFG.BINS``, spaced ``ACQ_STEP``), the code is slewed
in steps of ``NUM_CORR`` half chips, and each dwell of ``ACQ_CFG.DWELL`` + 1
code periods measures the energy of every correlator. The search for a code
of L chips takes 2L / ``NUM_CORR`` dwells per bin. When the largest energy
exceeds ``ACQ_CFG.THRESH``, the code is slewed so that the detected tap
becomes the prompt tap and tracking starts.

Tracking closes a Costas loop on the prompt correlator and a delay-locked
loop on the early and late correlators, once per code period. Code lock is
declared after eight consecutive prompt energies above ``LOCK_CFG.THRESH`` and
lost after eight consecutive below it, which restarts acquisition. Carrier
lock is declared while the prompt's in-phase magnitude exceeds twice its
quadrature magnitude for eight consecutive periods.

5 Symbols and the symbol buffer
===============================

5.1 Symbol accumulation
-----------------------

A symbol is the sum of M = ``CODE_CFG.SYM_PERIODS`` + 1 prompt dumps (SI,
SQ). With the scale exponent e, the symbol's LLR and residual are

.. code-block:: text

   x = sat6(SI >>> e)      saturated to -31..31
   r = sat4(SQ >>> e)      saturated to -7..7

where ``>>>`` is an arithmetic shift (rounding towards minus infinity). A
positive LLR means bit 0. The exponent starts at ``SYM_CFG.SHIFT`` after
reset. With ``CTRL.AGC_EN`` set, it is adjusted after each stored block from
that block's 3,072 data symbols: it rises by one (up to 31) when more than 192
of them are saturated (\|x\| = 31), and falls by one (down to 0) when none
reaches a magnitude of 16. The new exponent applies from the next block, so
every block is stored with one exponent, which is recorded with the block.

With M above one the symbol phase is not known in advance. While no block is
being received, the accumulator slips its phase by one dump whenever 3,200
symbols pass without a marker, so it finds the phase within M blocks of a
continuous uplink.

5.2 Sync marker and block framing
---------------------------------

The transmitter sends each block as the 32-symbol sync marker ``MARKER``
(first symbol is bit 31, bit value 0 sent as +1), followed by 3,072 data
symbols and 12 tail symbols. The marker search compares the signs of the
last 32 symbols with the marker. When at least ``SYM_CFG.MARKER_THRESH``
agree, the block starts with the next symbol. When at least that many
disagree, the block also starts, and every symbol of the block is negated
before it is stored, which resolves the 180 degree ambiguity of the Costas
loop. The block status records the inversion. The search is idle while a
block is received.

The data symbols arrive in the order x_k, z_k, z'_k for k = 0 to 1,023, where
x is the systematic bit, z the first parity and z' the second parity. The
tail symbols arrive in the order x_1024, z_1024, x_1025, z_1025, x_1026,
z_1026 of the first encoder, then the same six of the second encoder.

5.3 Symbol buffer
-----------------

The symbol buffer has two halves, A and B, each of two 512 x 32 macros: the
low macro holds steps 0 to 511 and the high macro steps 512 to 1,023. One
word holds one trellis step, as the table below gives. The tail symbols are
held in registers beside each half, as LLR and residual.

=======  =========================================
Bits     Content
=======  =========================================
5:0      systematic LLR x_k
11:6     first parity LLR z_k
17:12    second parity LLR z'_k
21:18    residual of x_k
25:22    residual of z_k
29:26    residual of z'_k
31:30    zero
=======  =========================================

Each half is in one of four states: free, filling, full (waiting for the
decoder) and held (being decoded, output or estimated). A block whose marker
is found while no half is free is dropped: it is not stored, ``BLOCK_COUNT``
counts it, and the next decoded block's status reports it. Blocks are decoded
in the order in which they were stored.

5.4 Block injection
-------------------

With ``CTRL.INJECT`` set, the symbol writer is disconnected from the symbol
stream, and blocks are written over APB instead. A write of ``INJ_CMD.START``
claims a free half (or counts a dropped block when none is free) and clears
``INJ_ADDR``. Each write of ``INJ_DATA`` stores one word at ``INJ_ADDR`` (0 to
1,023 for trellis steps, 1,024 to 1,035 for the tail symbols in the order of
section 5.2, each as ``{r[3:0], x[5:0]}``) and increments ``INJ_ADDR``. A
write of ``INJ_CMD.COMMIT`` hands the block to the decoder with the exponent
``INJ_CMD.EXPONENT`` and the inversion flag clear. The injected block is then
handled exactly like a received one. Injection serves production test and
the verification of the decoder with known LLRs.

6 Register interface
====================

6.1 Register map
----------------

Registers are 32 bits wide at word-aligned byte addresses, and ``paddr[1:0]``
is ignored. Every register lives in the ``clk_core`` domain. An access to an
address that the map does not list completes with ``pslverr`` set and has no
effect. A write to a read-only register is ignored and completes without
error. Unlisted bits read as zero.

===========  ============  ====  ============  ====================================================
Address      Name          Type  Reset         Fields
===========  ============  ====  ============  ====================================================
0x000        ``ID``        RO    0x5443_5201   block identifier
0x004        ``CTRL``      RW    0x0000_0C00   [0] RX_EN, [1] DEC_EN, [2] EST_EN, [3] AGC_EN,
                                               [4] INJECT, [11:8] ITER, [16] ACQ_RESTART (write 1)
0x008        ``STATUS``    RO    0             [0] code lock, [1] carrier lock, [3:2] front-end
                                               state, [5:4] half A state, [7:6] half B state,
                                               [8] decoder busy, [9] output busy, [10] estimator
                                               busy, [11] block being received
0x00C        ``CODE_CFG``  RW    0x0000_0003   [3:0] DEGREE, [7:4] SYM_PERIODS
0x010        ``CODE_TAPS`` RW    0x0003_0005   [9:0] taps of register 1, [25:16] taps of register 2
0x014        ``CODE_INIT`` RW    0x0001_0001   [9:0] start of register 1, [25:16] start of register 2
0x018        ``CARR_FREQ`` RW    0             carrier frequency word per sample
0x01C        ``CODE_FREQ`` RW    0x8000_0000   code frequency word per sample
0x020        ``ACQ_CFG``   RW    0x0700_0300   [15:0] THRESH, [20:16] BINS, [27:24] DWELL
0x024        ``ACQ_STEP``  RW    0x0010_0000   frequency bin step
0x028        ``LOOP_CFG``  RW    0x000B_0A0F   [4:0] Costas proportional shift, [12:8] Costas
                                               integral shift, [20:16] DLL shift
0x02C        ``LOCK_CFG``  RW    0x0000_0050   [15:0] THRESH
0x030        ``SYM_CFG``   RW    0x0000_1E03   [4:0] SHIFT, [13:8] MARKER_THRESH
0x034        ``MARKER``    RW    0x1ACF_FC1D   sync marker
0x038        ``EST_CFG``   RW    0x0000_0008   [5:0] TARGET
0x03C        ``EST_RESULT`` RO   0x0000_0100   [9:0] C, [25:16] S of the latest estimate
0x040        ``BLOCK_COUNT`` RO  0             [15:0] blocks decoded, [31:16] blocks dropped
0x044        ``CARR_TRACK`` RO   0             carrier frequency word in use
0x048        ``CODE_TRACK`` RO   0x8000_0000   code frequency word in use
0x04C        ``PROMPT``    RO    0             [15:0] prompt I, [31:16] prompt Q, saturated
0x050        ``INJ_ADDR``  RO    0             [10:0] next injection address
0x054        ``INJ_DATA``  WO    --            injection word (reads 0)
0x058        ``INJ_CMD``   WO    --            [0] START, [1] COMMIT, [12:8] EXPONENT (reads 0)
===========  ============  ====  ============  ====================================================

The reset values of the front-end registers suit the 7-chip test code of
section 10. The counters of ``BLOCK_COUNT`` saturate at 0xFFFF. ``ITER`` of 0
is taken as 1.

6.2 Access timing and the handshake
-----------------------------------

The APB slave accepts a transfer when ``psel`` and ``penable`` are high, even
if it did not see the setup phase. It holds address and write data, raises a
request into ``clk_core``, and completes the transfer with ``pready`` once the
acknowledge returns. Read data are taken in ``clk_core`` when the request is
served and are stable until the acknowledge falls. A transfer takes about six
``pclk`` cycles. Requests and acknowledges follow the four-phase protocol:
the slave lowers the request after the acknowledge, and starts no new request
until the acknowledge has fallen.

6.3 When a register takes effect
--------------------------------

A configuration write takes effect in the ``clk_core`` cycle in which it is
served, with these exceptions, which hold their value for a whole block.

* ``CTRL.ITER`` and ``CTRL.EST_EN`` are sampled when a block's decode starts.
* ``EST_CFG.TARGET`` is sampled when the estimator starts.
* ``SYM_CFG.SHIFT`` loads the exponent only while ``CTRL.RX_EN`` is low.

Changing ``CODE_CFG``, ``CODE_TAPS`` or ``CODE_INIT`` while ``CTRL.RX_EN`` is
high restarts the code generator and acquisition. Clearing ``CTRL.RX_EN``
abandons a block that is being received and frees its half. Clearing
``CTRL.DEC_EN`` lets the decoder finish the block that it holds and take no
new one. Setting or clearing ``CTRL.INJECT`` while a block is being written
abandons that block.

7 Turbo decoder
===============

7.1 Code
--------

The code is the LTE rate-1/3 turbo code with K = 1,024 (3GPP TS 36.212,
section 5.1.3.2). Each constituent encoder is an 8-state recursive
systematic convolutional encoder with feedback g0 = 1 + D^2 + D^3 and
feed-forward g1 = 1 + D + D^3. Its state is s = 4 s1 + 2 s2 + s3, where s1
is the newest register bit. For input bit u,

.. code-block:: text

   a     = u xor s2 xor s3
   p     = a xor s1 xor s3
   next  = 4 a + 2 s1 + s2

Both encoders start in state 0 and are terminated by three tail steps with
u = s2 xor s3. The second encoder codes u'_j = u_pi(j), where the quadratic
permutation is pi(j) = (31 j + 64 j^2) mod 1,024.

7.2 Fixed-point formats
-----------------------

All quantities are two's complement. The LLR unit is a quarter of a nat,
which gives the correction table of the max* operation four useful entries,
as in "Analysis of Low Power Implementational Issues of Turbo-like Codes in
Body Area Networks" (Li), section 3.1.

=========================  ======  ==================================================
Quantity                   Bits    Range and note
=========================  ======  ==================================================
stored LLR x, z, z'        6       -31 to 31
stored residual            4       -7 to 7
correction C, S            10      -512 to 511, 256 = 1.0
corrected LLR              7       -63 to 63
a-priori and extrinsic     8       -127 to 127
branch metric              9       -253 to 253
state metric               12      modulo 4,096
LLR path sums              14      exact
=========================  ======  ==================================================

7.3 Correction at the branch-metric input
-----------------------------------------

Every channel LLR y with its residual r is corrected with the block's
coefficients C and S before use:

.. code-block:: text

   y' = sat7((y * C + r * S + 128) >>> 8)      saturated to -63..63

C = 256 and S = 0 leave y unchanged. The coefficients of block n+1 come from
the estimate of block n (section 8).

7.4 Branch and state metrics
----------------------------

With Ls the corrected systematic LLR, Lp the corrected parity LLR and La the
a-priori value, the branch metric of a transition with input bit u and
parity bit p is

.. code-block:: text

   g(u, p) = (u == 0 ? Ls + La : 0) + (p == 0 ? Lp : 0)

State metrics are kept modulo 4,096 and never normalized, following the
wrapping technique of Li, section 3.3.2.1. Between two metrics at one step
the true difference is below 1,530, so the sign of their 12-bit difference
orders them. The max* operation on two metrics a and b is

.. code-block:: text

   d        = signed12(a - b)
   max*(a,b) = (d >= 0 ? a : b) + f(|d|)      modulo 4,096
   f(0) = 3,  f(1..3) = 2,  f(4..8) = 1,  f(9 and more) = 0

The forward and backward recursions are

.. code-block:: text

   alpha[k+1](next(s,u)) = max* over the two (s,u) that reach it of alpha[k](s) + g_k(u, p(s,u))
   beta[k](s)            = max*(beta[k+1](next(s,0)) + g_k(0, p(s,0)),
                                beta[k+1](next(s,1)) + g_k(1, p(s,1)))

where a branch metric enters the 12-bit sum sign-extended. A known start
state 0 is the metric vector (0, -256, -256, -256, -256, -256, -256, -256),
and an unknown one is all zero.

7.5 A-posteriori and extrinsic LLRs
-----------------------------------

For step k the forward and backward metrics are first made relative to state
0: A(s) = signed12(alpha[k](s) - alpha[k](0)) and B(s) = signed12(beta[k+1](s)
- beta[k+1](0)). For u in {0, 1} and each state s, t_u(s) = A(s) + g_k(u,
p(s,u)) + B(next(s,u)) is formed exactly in 14 bits, and

.. code-block:: text

   m_u   = max*(max*(max*(t_u(0), t_u(1)), max*(t_u(2), t_u(3))),
                max*(max*(t_u(4), t_u(5)), max*(t_u(6), t_u(7))))
   L_app = m_0 - m_1
   L_e   = sat8(L_app - Ls - La)      saturated to -127..127

Here max* uses the exact difference. The hard decision is 1 when L_app is
negative. In the last half-iteration the engines store sat8(L_app) in place
of the extrinsic value.

7.6 Iterations, windows and boundaries
--------------------------------------

One iteration is two half-iterations: the first decoder in natural order,
then the second in interleaved order. The first decoder's a-priori input is
the second decoder's extrinsic output of the previous half-iteration (zero in
the first half-iteration), read at address k. The second decoder reads the
systematic LLR and the a-priori value at pi(j) and its own parity at j, and
writes its extrinsic value back at pi(j). The first decoder writes at k.

Engine 0 decodes steps 0 to 511 and engine 1 steps 512 to 1,023 of the same
constituent code at the same time. Each engine works in 16 windows of 32
steps. The backward recursion over window w + 1 runs while the forward
recursion and the LLR output run over window w. Backward metrics and branch
inputs of a window pass through a LIFO of 32 entries, as described in "Low
Power Design Methodology for Turbo Encoder and Decoder" (Banakar), so the
forward pass reads them in ascending order.

The start values of each recursion are listed below. "Previous" means the
previous half-iteration of the same constituent decoder in the same block,
and the first half-iteration of each decoder uses an unknown (all-zero)
state wherever a previous value is named.

=======================================  ==================================================
Start value                              Source
=======================================  ==================================================
alpha[0], engine 0                       known state 0
alpha[512], engine 1                     engine 0's alpha[512], previous
beta[32(w+1)], window w < 15             the engine's own beta[32(w+1)], previous
beta[512], engine 0 window 15            engine 1's beta[512], previous
beta[1024], engine 1 window 15           tail metrics of this decoder
=======================================  ==================================================

The tail metrics are computed once per block from the six tail symbols of
each encoder, corrected as in section 7.3, with La = 0. Starting from
beta[1027] = known state 0, each tail step k = 1026, 1025, 1024 has only the
transition with u = s2 xor s3 from each state, so beta[k](s) =
beta[k+1](next(s,u)) + g_k(u, p(s,u)) modulo 4,096.

7.7 Schedule and latency
------------------------

A half-iteration reads its branch inputs backwards through each window,
window 0 first, at one step per cycle for each engine, and takes 17 windows
of 32 cycles plus the pipeline. A half-iteration starts only after every
extrinsic write of the previous one has reached its macro. In the last
half-iteration each engine writes its hard decisions into the output stage's
decision register at pi(j) and pi(j) + 512. The latency from the last stored
symbol to the last decoded byte, at 12 iterations with ``dec_ready`` held
high, is budgeted below.

=============================================================  ==========
Phase                                                          Cycles
=============================================================  ==========
hand-over of the block and tail metrics                        24
24 half-iterations of 17 windows of 32 plus 16 pipeline cycles 13,440
output of 128 bytes from the decision register                 130
total                                                          13,594
requirement                                                    14,000
=============================================================  ==========

7.8 Memory accesses
-------------------

The symbol and extrinsic macros are dual-port: port 0 reads and writes, port
1 only reads. Both return read data after the falling edge, and a register at
the macro captures them at the next rising edge. The extrinsic macros hold
the extrinsic values at addresses with bit 9 clear and the a-posteriori LLRs
with bit 9 set. ``ext_lo`` holds natural indices 0 to 511 and ``ext_hi`` 512
to 1,023.

Because pi(j + 512) = pi(j) + 512 modulo 1,024, the engines at steps j and
j + 512 address the same word of opposite macros, and a 2 x 2 swap selected
by bit 9 of pi(j) routes the data. Reads (backward pass over window w + 1)
and writes (forward pass over window w) use separate address generators and
separate swaps. No macro port receives two accesses in one cycle.

============================  =====================================  ==================
Access                        Port                                   Address
============================  =====================================  ==================
first decoder, x and z        symbol port 1, low (engine 0), high    k
second decoder, x             symbol port 0, macro by pi(j) bit 9    pi(j)
second decoder, z'            symbol port 1                          j
a-priori read                 extrinsic port 1                       k or pi(j)
extrinsic or L_app write      extrinsic port 0                       k or pi(j)
symbol writer                 symbol port 0 of the filling half      k
estimator                     symbol and extrinsic port 1            k or pi(k)
============================  =====================================  ==================

8 Code-aided estimator
======================

After the output stage has sent a block, the estimator reads the block's
stored symbols and the signs of its a-posteriori LLRs. It re-encodes the
decisions and correlates each of the 3,072 data symbols with its re-encoded
bit b (sign sigma = 1 - 2b):

.. code-block:: text

   AI = sum of sigma * y      over the stored LLRs of x_k, z_k and z'_k
   AQ = sum of sigma * r      over their stored residuals

The first pass runs over k in natural order with the decision at k (x and z);
the second runs over j with the decision at pi(j), re-encoded by the second
encoder (z'). Both passes start the encoders in state 0 and ignore the tail.
With D = AI^2 + AQ^2 and T = ``EST_CFG.TARGET``, the coefficients are

.. code-block:: text

   C = sign(AI) * min(511, floor(256 * T * 3072 * |AI| / D))
   S = sign(AQ) * min(511, floor(256 * T * 3072 * |AQ| / D))
   C = 256, S = 0                                   when D = 0

so that a symbol of the estimated amplitude and phase is mapped to T after
correction. When block n + 1 starts decoding with ``CTRL.EST_EN`` set, the
engines use block n's C and S, shifted left by one (saturating to -512..511)
for each step by which block n + 1's exponent is below block n's, and right
by one (arithmetic) for each step by which it is above. With ``CTRL.EST_EN``
clear, or for the first block after reset, C = 256 and S = 0.

9 Output stage
==============

The output stage sends a decoded block as 128 bytes on ``dec_data``. Byte n
holds decoded bits 8n to 8n + 7, with bit 8n in ``dec_data[7]``. A byte is
transferred in a cycle in which ``dec_valid`` and ``dec_ready`` are both
high. While ``dec_valid`` is high and ``dec_ready`` is low, the byte, ``dec_last``
and ``dec_status`` hold. ``dec_last`` marks byte 127, and ``dec_status`` is valid
on that beat only (zero otherwise), as the table below gives.

=======  ====================================================================
Bits     Content
=======  ====================================================================
7:0      block sequence number, counting decoded blocks from 0 after reset
8        the marker was received inverted
9        the block was injected over APB
10       at least one block was dropped since the previous status
11       the estimator's correction was applied to this block
15:12    iterations performed
=======  ====================================================================

The decoder starts a block only when the output stage and the estimator are
idle, so a block held back by ``dec_ready`` delays the next decode but never
loses a decision.

10 Test code and verification figures
=====================================

The reset values of ``CODE_CFG``, ``CODE_TAPS`` and ``CODE_INIT`` give a 7-chip
Gold code (degree 3, taps 0x5 and 0x3, start states 1 and 1). At one code
period per symbol a block then takes 3,116 symbols of 56 cycles, about 174,500
cycles. The testbench's workload run decodes back-to-back blocks at 12
iterations with ``dec_ready`` held high and prints
``FIGURE decode_latency_cycles N``, where N is the largest latency of any block
in the run, counted from the cycle after the last tail symbol is stored to
the cycle of the ``dec_last`` transfer.
