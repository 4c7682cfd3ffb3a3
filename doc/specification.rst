.. ---------------------------------------------------------------------------
.. specification.rst  Cecina-TCR block specification
.. ---------------------------------------------------------------------------

=================================
Cecina-TCR telecommand receiver
=================================

1 Design
========

Cecina-TCR is the telecommand receiver of a deep-space transponder. It takes
8-bit I/Q samples of a 10.23 Mcps BPSK uplink at two samples per chip,
acquires and tracks the spreading code and the carrier, turns each symbol into
a 6-bit log-likelihood ratio (LLR) and decodes 1,024-bit blocks of the LTE
rate-1/3 turbo code with two log-MAP engines. Decoded bytes leave on a
valid/ready stream with a block status word. Configuration uses APB3 on its
own clock.

The block is implemented flat as one level, ``cecina_tcr``, on sky130hd with
six kit SRAM macros. A hardened partition is not used, because routing is
limited to li1 to met4 and a partition would add one more obstruction to an
outline that the macros already cut. Data flows from west to east. Samples
enter on the west edge, and the decoded stream, the status and APB sit on the
east edge.

The receiver works in four steps, repeated for every block.

1. The front end mixes the samples to baseband and correlates them against the
   local Gold code in ``NUM_CORR`` parallel correlators. It acquires code phase
   and frequency and then tracks both with a Costas loop, a delay-locked loop
   and whole-sample code steps. ``NUM_CORR`` is set to 8.
2. Symbol accumulation forms one symbol per 1 to 16 code periods and scales it
   to a 6-bit LLR with a 4-bit quadrature residual. It finds the 32-symbol sync
   marker and writes the block into one half of a ping-pong symbol buffer.
3. The decoder runs 12 iterations (programmable) of two constituent log-MAP
   decoders. Each is split over two engines that work on the two halves of the
   block at one trellis step per cycle. The last half-iteration writes the hard
   decisions into a 1,024-bit decision register.
4. The output stage sends the 128 bytes. A code-aided estimator then
   correlates the re-encoded decisions with the stored symbols and computes a
   phase and scale correction, which the engines apply to the next block.

The ports, the registers and every behaviour seen at them are specified in
``doc/interface.rst``.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, listed below.

============  ======================================  ====================================
Clock         Frequency                               Domain
============  ======================================  ====================================
``clk_core``  81.84 MHz (constrained at 12.218 ns)    every unit but the APB slave
``pclk``      20 MHz, asynchronous                    APB slave and handshake request side
============  ======================================  ====================================

``clk_core`` is eight times the chip rate and four times the nominal sample
rate. The two domains exchange register accesses only through a four-phase
request and acknowledge handshake. The APB slave holds address and write data
stable while its request is raised, and the core side holds the read data
until the acknowledge falls, so only the request, the acknowledge and the two
reset captures of section 2.2 cross through two-stage synchronizers. The
engines run on a clock gate that is enabled from the set-up of a block until
two edges after its last half-iteration.

2.2 Resets
----------

Each clock has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer in its own domain. The synchronizers are
listed below.

=====================  ===========  ==================  ====================================
Instance               Clock        Input               Resets
=====================  ===========  ==================  ====================================
``u_reset_core``       clk_core     ``rst_n``           every core register
``u_reset_apb``        APB clock    ``presetn``         the APB slave
=====================  ===========  ==================  ====================================

Neither reset reaches the handshake, the register bus or the APB response
registers of the other domain. Each end of the handshake takes the other domain's raw reset into a capture flop of its own,
which that reset clears and nothing else does, and reads the flop through a
two-stage synchronizer. The handshake therefore changes only on clock edges,
and a register strobe that has started always completes. The two capture flops
are listed below.

==============================  ===========  ===========  ==================  ==========================
Instance                        Clock        Cleared by   Own copy            Read by the other end as
==============================  ===========  ===========  ==================  ==========================
``u_apb.u_core_capture``        APB clock    ``rst_n``    ``core_ready``      ``slave_ready``
``u_apb_core.u_apb_capture``    clk_core     ``presetn``  ``apb_ready``       ``port_ready``
==============================  ===========  ===========  ==================  ==========================

A capture flop is set again only after its own copy has shown the reset and
its end of the handshake is quiet. A reset pulse of any width is therefore
seen, and the other end finds the flop set only after this end has dropped
the handshake. The copy of ``rst_n`` in the APB clock is not reset by
``presetn``, so after an APB reset alone the slave knows at once that the core
is running.

After ``rst_n`` the core end serves no request until ``slave_ready`` shows
that the slave has seen the reset, and then only after it has seen the request
low. A request raised before the slave knew of the reset has by then been
abandoned with ``pslverr``, so it is never served. After ``presetn`` the slave
starts no transfer until ``port_ready`` shows that the core end has finished
the strobe in hand and dropped its acknowledge. Such a transfer is held with
``pready`` low, and only ``core_ready`` low gives ``pslverr``. An access that
finds the core in reset is held for three extra ``pclk`` cycles before it is
refused, because the release of ``rst_n`` takes that long to reach
``core_ready``. Both orderings rely on ``pclk`` being at most twice as fast as
``clk_core``, which the clocks of section 2.1 meet with a wide margin. With
``test_mode`` high each own copy also follows its raw reset at once, and the
slave does not wait for ``port_ready``. The capture flops still hold a pulse
that falls between two clock edges, so a write cut by such a pulse is not
executed after it. The address and data hold registers are not reset. What each reset does at the
ports is given in section 3 of ``doc/interface.rst``.

2.3 Modes
---------

The two modes of the sign-off configuration are listed below.

==============  ===========================================  ================================
Mode            Clocks                                       Case analysis
==============  ===========================================  ================================
``func``        ``clk_core`` 12.218 ns, ``pclk`` 50 ns       ``test_mode`` 0, ``scan_en`` 0
``scan_shift``  ``clk_core`` 50 ns drives every scan flop    ``test_mode`` 1, ``scan_en`` 1
==============  ===========================================  ================================

With ``test_mode`` high, a clock multiplexer clocks the APB domain from
``clk_core``, every reset synchronizer passes its input through, and every
clock gate is enabled through its test input. Eight scan chains run from
``scan_in[7:0]`` to ``scan_out[7:0]``. They are inserted by the flow, so the
RTL ties ``scan_out`` low.

3 Receiver front end
====================

3.1 Sample path
---------------

The front end is one chain, ``receiver_front_end``, of seven units. A sample
spends two cycles in the sample input (port register, then ``CTRL.RX_EN``
gating), four in the carrier NCO and mixer and two in the bank input before it
meets its chip at the head of the sample bus. The code generator runs on the
mixed-sample valid and takes two cycles, which the two bank input registers
match. The bus has one register stage for each group of four correlators, so
group g sees a sample g cycles after group 0. Every unit accepts a sample in
every cycle.

3.2 Carrier NCO and mixer
-------------------------

The NCO and the mixer are defined in the table below.

=============  ================================================================================
Item           Definition
=============  ================================================================================
phase          32 bits, reset 0, advances by ``CARR_TRACK`` for each sample. ``CTRL.RX_EN``
               never clears it
split          bits 15:0 add in the sample's cycle, bits 31:16 one cycle later with the
               registered carry
table index    p = phase[31:26] of the sample (64 steps)
table          s(k) = round(31 sin(2 pi (k + 0.5) / 64)) for k = 0 to 15, which is 2, 5, 8, 10,
               13, 16, 18, 21, 23, 25, 27, 28, 29, 30, 31, 31
quadrants      q = p[5:4], o = p[3:0]. For q = 0 to 3, sin is s(o), s(15 - o), -s(o),
               -s(15 - o) and cos is s(15 - o), -s(o), -s(15 - o), s(o)
rotation       I' = (I cos + Q sin + 64) >>> 7 and Q' = (Q cos - I sin + 64) >>> 7, with the
               8 x 6 products registered
output         7 bits two's complement, at most 45 in magnitude, gain 31 / 128 = 0.242
=============  ================================================================================

The half step in the table puts each entry at the centre of the phase interval
that phase[31:26] selects, so truncating the phase adds no bias. The rotation
multiplies each sample by exp(-j 2 pi phase / 2^32), so a received carrier
whose phase advances by ``CARR_TRACK`` per sample is removed.

3.3 Code generator
------------------

The local code is the XOR of two Fibonacci shift registers R1 and R2 of
n = ``CODE_CFG.DEGREE`` bits, with feedback taps ``CODE_TAPS`` and start states
``CODE_INIT``. A degree below 3 is taken as 3 and one above 10 as 10. The chip
is R1[0] xor R2[0], and each chip step updates both registers as

.. code-block:: text

   fb = parity(R & TAPS)
   R  = (R >> 1) | (fb << (n - 1))

Both registers restart from their start states every L = 2^n - 1 chips, so
the code period is L chips whatever the taps. The chip after a restart is
chip 0 of the code period. The code restarts (registers to their start states,
chip count 0, code NCO 0, no slew pending) in every cycle with ``CTRL.RX_EN``
low and in the cycle of a code register write.

A 32-bit code NCO, split into halves like the carrier NCO, advances by
``CODE_TRACK`` for each sample. The chip of a sample is the one before that
sample's NCO step, and a carry steps the chip for the next sample. With the
reset value 0x8000_0000 the code steps once every two samples.

A tap line holds the chips of the last ``NUM_CORR`` samples. Tap k holds the
chip of the sample k samples before the newest, so neighbouring taps lie half
a chip apart, and correlator k uses tap k. Taps 0, 1 and 2 are early, prompt
and late. Each tap also carries a flag that marks the first sample of chip 0,
and the flag of tap 1 is the code epoch.

Three commands move the code against the samples.

* A slew of h samples holds the code NCO and the chip sequence for the next h
  samples while the taps still shift, which delays the code by h half chips.
* An advance adds the code NCO word once in the next cycle without a sample and
  without a tap shift, which moves the code half a chip ahead.
* When a slew ends (at once for h = 0) and after an advance, the first NCO
  update keeps bit 31 of its sum and loads bits 30:0 with 0x4000_0000. At the
  nominal rate this centres the NCO a quarter chip from either sample boundary.

3.4 Correlator bank
-------------------

The correlators are defined in the table below.

=============  ================================================================================
Item           Definition
=============  ================================================================================
accumulators   18 bits two's complement for I and Q, wrapping without saturation
input          mixed sample times +1 (chip 0) or -1 (chip 1) of the correlator's tap
range          no overflow up to 2,900 full-scale samples in a period (L = 1,023 at two
               samples per chip is 2,046)
dump           at the prompt epoch the sums are copied to 18-bit dump registers and the
               accumulators restart with the epoch sample
epoch          one epoch for the whole bank, which travels along the bus with the samples
scan           the dump registers form a shift chain towards correlator 0, whose dump is
               the only one that the search reads
=============  ================================================================================

Dumps are loaded only while the search is not waiting for or running a scan
of the bank. The decision to load travels with the epoch along the bus, so all
groups load the same period or none. While tracking, every dump is loaded.
Early, prompt and late (correlators 0 to 2) are read in place after each dump.

3.5 Magnitude and energy
------------------------

One serial unit computes magnitudes and energies in three pipeline stages:

.. code-block:: text

   a(v)   = v xor (v < 0 ? all ones : 0)                      one's complement, 17 bits
   mag    = max(a(I), a(Q)) + floor(min(a(I), a(Q)) / 2)      18 bits
   energy = min(65535, mag >> (n - 3))                        n = DEGREE

The shift by n - 3 makes one threshold mean about the same signal level at
every code length. For the test code (n = 3) there is no shift. Energies in
this unit are what ``ACQ_CFG.THRESH`` and ``LOCK_CFG.THRESH`` are compared with.

3.6 Search
----------

The front end is in one of four states: idle (``CTRL.RX_EN`` low), search,
verification and tracking. The search starts at bin 0 with nothing covered when
``CTRL.RX_EN`` rises, on ``CTRL.ACQ_RESTART``, on a code register write, when
code lock is lost and when a verification fails.

A dwell is ``ACQ_CFG.DWELL`` + 1 scans of the bank. A scan follows one loaded
dump, reads the head of the dump chain once per cycle for ``NUM_CORR`` cycles
and shifts the chain in between. It starts up to ``NUM_CORR`` - 1 cycles after
the last group has loaded, so that correlator c meets entry c of the energy
store, a ring of ``NUM_CORR`` 16-bit words that turns by one word every cycle.
The first scan of a dwell loads the store with the energies, and later scans
add to them, saturating at 65,535. A dump is not scanned when it was taken
during a slew, or when it is the first one after a slew, a bin change or a
restart. The next loaded dump is used instead. A scan takes at most
2 ``NUM_CORR`` + ``NUM_CORR`` / 4 + 2 cycles from the dump (20 at ``NUM_CORR`` =
8), so at the nominal 56 cycles per period of the test code no period is
skipped.

After the last scan of a dwell the largest sum and its correlator d are taken,
with the lowest index winning a tie. Then one of three steps follows.

* When the sum reaches ``ACQ_CFG.THRESH``, the code is slewed by d - 1 samples
  (2L - 1 for d = 0) and verified.
* Otherwise, while fewer than 2L half chips are covered in the bin, the code is
  slewed by ``NUM_CORR`` samples and the dwell repeats. A bin takes
  ceil(2L / ``NUM_CORR``) dwells.
* Otherwise the search moves to the next bin. The bins run 0, +1, -1, +2, -2 up
  to plus and minus ``ACQ_CFG.BINS`` times ``ACQ_STEP``, then bin 0 again, and the
  bin offset is added to ``CARR_FREQ``.

3.7 Verification dwell
----------------------

Every correlator dumps at the prompt epoch, so a correlator d half chips from
prompt integrates d samples of the neighbouring symbol. With data on the signal
a neighbour of the true phase can therefore win the first dwell. After the slew
the prompt sits on the detected phase and integrates whole symbols. A
verification dwell, under the same rules and threshold, must find its largest
sum on correlator 1. When another correlator wins, the code is slewed to it and
verified again, up to four verification dwells. Below the threshold, or after
four dwells without success, the search restarts. On success the state is
tracking, and the Costas integrator starts from the bin offset.

3.8 Tracking update and Costas loop
-----------------------------------

Every dump loaded while tracking starts the sequence below, counted in cycles
from the cycle after the load. The next dump must come at least 8 cycles later,
which every code period of 14 samples or more meets.

======  ==================================================================================
Step    Action
======  ==================================================================================
0       early into the magnitude unit, Costas error e_c taken, ``PROMPT`` loaded, prompt
        dump to the symbol accumulator
1       late into the magnitude unit, e_c << min(KI, 16) registered
2       prompt into the magnitude unit, mag(E) held, integrator bits 7:0
3       mag(L) held, mag(E) - mag(L) bits 9:0, integrator bits 15:8, offset bits 7:0
4       carrier lock test registered, mag(E) - mag(L) bits 18:10, mag(P) held,
        5 mag(P) bits 9:0, integrator bits 23:16, offset bits 15:8
5       code offset = e_d << min(DLL, 16), 5 mag(P) bits 20:10, prompt energy registered,
        integrator bits 31:24, offset bits 23:16
6       sample-step tests registered, code lock counters, offset bits 31:24
7       sample step, carrier offset = integrator + (e_c << min(KP, 16)) taken as one word
======  ==================================================================================

Wide sums are added in slices of at most 11 bits, one slice per step with the
carry registered in between. Each byte of the e_c << min(KI, 16) product is
replaced by the same byte of e_c << min(KP, 16) in the step in which the
integrator takes it, and the offset byte follows in the next step.

``CARR_TRACK`` = ``CARR_FREQ`` + carrier offset and ``CODE_TRACK`` = ``CODE_FREQ`` +
code offset are added in both halves in every cycle, bits 31:16 with the carry
that bits 15:0 gave one cycle earlier. ``CARR_FREQ`` is registered once in the front end
before the sum. Outside tracking the carrier offset is the bin offset
and the code offset is 0. The Costas loop is

.. code-block:: text

   e_c              = sat16(PI < 0 ? ~PQ : PQ)          PI, PQ = 18-bit prompt dump
   integrator       = integrator + e_c * 2^min(KI, 16)  32 bits, wrapping, seeded with the bin offset
   carrier offset   = integrator + e_c * 2^min(KP, 16)

Both paths act on frequency, so the loop is of second order in phase.

3.9 Code loop and sample steps
------------------------------

The delay-locked loop is of first order:

.. code-block:: text

   e_d          = sat16(mag(E) - mag(L))
   code offset  = e_d * 2^min(DLL, 16)       held until the next update

E ahead of L raises the code rate. The local code only takes whole-sample
positions, so for a received code on whole samples E and L are equal and the
loop integrates noise inside a dead zone of one sample (2^31 in NCO units).
The NCO is centred in that zone after every slew and advance.

When the received code moves by a whole sample, the prompt falls to 3/7 of its
peak, and the first-order loop would need hundreds of periods to cross the
zone. A sample step therefore acts at once. When the larger of mag(E) and
mag(L) exceeds 5/4 of mag(P) in two consecutive periods, the code is moved by
one sample towards it (a slew of one sample for late, an advance for early) and
the NCO is centred. The sample steps do most of the code tracking, and the
first-order loop only decides when the NCO carries across a sample.

3.10 Lock detectors
-------------------

The two lock flags are defined below. Both are cleared in every state but
tracking. The energy test acts in step 6 and the carrier test in step 4.

=============  ====================================  ============================================
Flag           Set                                   Cleared
=============  ====================================  ============================================
code lock      8 consecutive prompt energies at or   8 consecutive energies below it, which also
               above ``LOCK_CFG.THRESH``             restarts the search, with or without lock
carrier lock   8 consecutive periods with            8 consecutive periods failing the test
               a(PI) > 2 a(PQ)
=============  ====================================  ============================================

3.11 Reset values for the test code
-----------------------------------

The reset values of the front-end registers are derived for the 7-chip test
code at a complex amplitude A = 40 per sample and a noise of sigma 20 to 30 per
component. They are listed below with the figures they rest on.

* The prompt sum over a period is \|SI\| = 14 x 0.242 x 40 = 135.6, with a noise
  of 0.242 sigma sqrt(14) = 27.2 at sigma = 30. ``SYM_CFG.SHIFT`` 3 puts x at
  about 17 with a noise of 3.4. At 40 per component (A = 56.6) x is about 24,
  and under 2% of the symbols saturate.
* The energy per period is about 140 at the peak, 37 on noise and 65 on the
  largest sidelobe (3/7). Over ``ACQ_CFG.DWELL`` + 1 = 8 periods the peak sums
  to about 1,120 and the largest of 14 noise sums to about 420, so ``THRESH``
  768 (0x300) separates them.
* ``LOCK_CFG.THRESH`` 80 lies 2.2 sigma below the peak energy and above the
  noise mean of 37, so eight low periods in a row do not occur on signal.
* ``ACQ_CFG.BINS`` 0 suffices for the test code. Its coherent time is 0.68 us,
  so an offset of 20 kHz costs nothing in detection and the Costas loop pulls it
  in. ``ACQ_STEP`` 0x0010_0000 (about 5.0 kHz) is sized for the 1,023-chip code.
* The Costas discriminator gain is K_d = 14 x 0.242 A = 135.6 counts per radian
  at A = 40, and a word F held for one period turns the phase by
  14 x 2 pi F / 2^32. The gains per period are K_p = K_d 2^KP x 2.048e-8 and
  K_i = K_d 2^KI x 2.048e-8. With KP 15 and KI 10 they are 0.091 and 0.0028,
  which gives a damping of 0.86, a natural frequency of 0.053 rad per period
  and a noise bandwidth of about 44 kHz at the 1.46 MHz update rate. Doubling A
  doubles both gains (damping 1.2), which stays stable.
* ``LOOP_CFG.DLL`` 11 gives a noise walk of the code NCO of about 1.1e6 per
  period at sigma = 30, so the NCO leaves its dead zone only after about 1e6
  periods.

4 Symbols and the symbol buffer
===============================

4.1 Symbol accumulation
-----------------------

A symbol is the sum of M = ``CODE_CFG.SYM_PERIODS`` + 1 prompt dumps. With
M = 1 the first symbol starts with the first dump after tracking starts, and
with M above one at the dump that the boundary search of section 4.3 chooses.
With the scale exponent e, the symbol is defined in the table below.

=============  ================================================================================
Item           Definition
=============  ================================================================================
SI, SQ         22-bit sums of M prompt dumps
x              sat6(SI >>> e), saturated to -31..31
r              sat4(SQ >>> e), saturated to -7..7
hard bit       1 when SI < 0, which is the same as x < 0
=============  ================================================================================

``>>>`` is an arithmetic shift, which rounds towards minus infinity. A positive
LLR means bit 0. One shifter scales SI and then SQ.

4.2 Gain control
----------------

The exponent is loaded from ``SYM_CFG.SHIFT`` in every cycle in which
``CTRL.RX_EN`` is low. With ``CTRL.AGC_EN`` set, it is adjusted after the last
tail symbol of every block that is received in full, from that block's 3,072
data symbols. It rises by one (up to 31) when more than 192 of them have
\|x\| = 31, and otherwise falls by one (down to 0) when none has \|x\| of 16 or
more. The front end does not know whether a block was stored, so a block that
is dropped for lack of a free half, or ignored during injection, adjusts the
exponent too. An abandoned block leaves it unchanged. The new exponent applies
from the next block, so every block is stored with one exponent, which is
recorded with the block.

4.3 Symbol boundary search
--------------------------

With M above one, code lock gives the start of a code period but not which of
the M periods starts a symbol. The accumulator finds it from the sign changes
of the prompt, which data can only cause at a symbol boundary. The search runs
from the first dump after tracking starts, and again after 3,200 symbols have
been compared with the marker without a match while no block is received. A
marker found on the 3,200th symbol still starts its block. The rule is given
in the table below.

=============  ================================================================================
Item           Rule
=============  ================================================================================
offset         k = 0 to M - 1, the position of a dump counted modulo M from the first dump
               of the search
transition     the prompt dump's PI differs in sign from the previous dump's PI. The first
               dump after tracking starts has no previous dump and counts none
counters       one 7-bit counter per offset (16 in all), cleared when the search starts
dwell          64 M dumps (64 symbols), after which a counter holds at most 64
decision       the offset with the largest count, the lowest offset on a tie (offset 0 when no
               transition was seen)
alignment      the dumps from the end of the dwell up to the chosen offset are dropped, and the
               dump at that offset starts the first symbol
=============  ================================================================================

No symbols are formed while the search runs and until the first symbol starts,
so no marker can be found during the 64 M to 65 M - 1 code periods that this
takes. No register shows the search or its result. With M = 1 it does not run.

With random data half of the boundaries carry a sign change, so the true offset
collects about 32 counts and every other offset only the sign errors of single
periods. At the reference level of section 3.11 the prompt of one period is
135.6 against a noise of 27.2, a sign error probability of 3e-7, so the
decision is practically certain. A wrong offset is chosen in about 3 of 10,000
searches at a sign error probability of 0.1 per period (a prompt 1.3 times its
noise) and in about 2 of 100 at 0.15. An idle sequence of alternating bits
gives the true offset all 64 counts.

A marker correlation at every offset was not chosen. On hard signs, every
offset less than M / 2 from the boundary matches the marker on a clean signal,
so it does not locate the boundary, and a soft correlation needs the last 32 M
dumps stored. The counters take 112 flip-flops.

4.4 Sync marker and block framing
---------------------------------

The transmitter sends each block as the 32-symbol sync marker ``MARKER``
(first symbol is bit 31, bit value 0 sent as +1), followed by 3,072 data
symbols and 12 tail symbols. The hard bits of the last 32 symbols shift through
a history on every symbol. While no block is received, each new symbol
compares the history with ``MARKER``. When at least ``SYM_CFG.MARKER_THRESH``
signs agree, the block starts with the next symbol. Otherwise, when at least
that many disagree, the block also starts, and every x and r of the block is
negated after scaling and saturation before it is stored, which resolves the
180 degree ambiguity of the Costas loop. The block status records the
inversion. The comparison is idle while a block is received and for its last
symbol, and the first comparison after a block is made on the symbol after its
last tail symbol.

The data symbols arrive in the order x_k, z_k, z'_k for k = 0 to 1,023, where
x is the systematic bit, z the first parity and z' the second parity. The
tail symbols arrive in the order x_1024, z_1024, x_1025, z_1025, x_1026,
z_1026 of the first encoder, then the same six of the second encoder.

The symbol writer builds the word of step k from x, z and z' and writes it when
z' arrives, then writes the tail symbols as ``{22'b0, r, x}`` at addresses 1,024
to 1,035. The start of a block reaches the decoder one cycle after the marker
decision, at least two code periods before its first word.

4.5 Abandoned blocks
--------------------

A block that is being received is abandoned when the front end leaves tracking,
when ``CTRL.RX_EN`` goes low or when ``CTRL.INJECT`` changes. It is not
counted, and the exponent is not updated. Its half is freed, and
``STATUS[11]`` cleared, within four ``clk_core`` cycles of that event.

4.6 Symbol buffer
-----------------

The symbol buffer has two halves, A and B, each of two 512 x 32 macros. The low
macro holds steps 0 to 511 and the high macro steps 512 to 1,023. One word
holds one trellis step, as the table below gives. The tail symbols are held in
registers beside each half, as LLR and residual, because each macro holds
exactly 512 steps.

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

Each half is in one of four states, listed below.

=====  ========  =======================================================================
Code   State     Meaning
=====  ========  =======================================================================
0      free      holds no block
1      filling   a block is being written
2      full      the block is complete and waits for the decoder
3      held      the block is being decoded, sent or estimated
=====  ========  =======================================================================

A block start claims half A when it is free, otherwise half B. A start that
finds no half free drops its block, which is counted but not stored. A start
while a block is still being written abandons that block first, and the freed
half counts as free for the new start. Blocks are decoded in the order in
which they became full. A full block is taken only while ``CTRL.DEC_EN`` is set
and no block is held, so at most one half is held at a time.

5 Turbo decoder
===============

5.1 Code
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

5.2 Fixed-point formats
-----------------------

All quantities are two's complement. The LLR unit is a quarter of a nat,
which gives the correction table of the max* operation four useful entries,
as in "Analysis of Low Power Implementational Issues of Turbo-like Codes in
Body Area Networks" (Li), section 3.1. The formats are listed below.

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

5.3 Correction at the branch-metric input
-----------------------------------------

Every channel LLR y with its residual r is corrected with the block's
coefficients C and S before use:

.. code-block:: text

   y' = sat7((y * C + r * S + 128) >>> 8)      saturated to -63..63

C = 256 and S = 0 leave y unchanged. The coefficients of block n+1 come from
the estimate of block n (section 6).

5.4 Branch and state metrics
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

The operand order of max* matters only at a 12-bit difference of exactly
-2,048, which the bound above rules out. It is fixed all the same. In the
forward recursion operand a is the predecessor with the lower state number, and
in the backward recursion operand a is the u = 0 branch, as written.

5.5 A-posteriori and extrinsic LLRs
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

5.6 Iterations, windows and boundaries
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

Within a half-iteration beta[32(w+1)] exists twice, as the start value of
window w's backward recursion and as the value that window w + 1's recursion
computes. The LLR of a window's last step, k = 32w + 31, uses the start value,
which is the value that enters the LIFO with that step's branch inputs. The
boundary stored for the next half-iteration is the beta[32w] that each
window's recursion computes in the current one.

The tail metrics are computed once per block from the six tail symbols of
each encoder, corrected as in section 5.3, with La = 0. Starting from
beta[1027] = known state 0, each tail step k = 1026, 1025, 1024 has only the
transition with u = s2 xor s3 from each state, so beta[k](s) =
beta[k+1](next(s,u)) + g_k(u, p(s,u)) modulo 4,096.

5.7 Schedule and latency
------------------------

A half-iteration reads its branch inputs backwards through each window,
window 0 first, at one step per cycle for each engine, and takes 17 windows
of 32 cycles plus the pipeline. The outputs of each engine leave in ascending
step order, one window behind the backward recursion. A branch metric is
ready four cycles after its branch input (input register, correction
products, corrected LLRs, branch metrics). An output leaves seven cycles after
the forward metric of its step (relative metrics, path sums, three max*
levels, L_app and L_e, saturation). Counted from an engine's first branch
input, the output of local step k therefore leaves in cycle 42 + k and the
half-iteration ends in cycle 554. Section 5 of ``doc/units.rst`` gives the
engine interface cycle by cycle. A half-iteration starts only after every extrinsic write of
the previous one has reached its macro. In the last half-iteration each engine
writes its hard decisions into the output stage's decision register at pi(j)
and pi(j) + 512. The latency from the last stored symbol to the last decoded
byte, at 12 iterations with ``dec_ready`` held high, is listed below with the
figure measured by the decoder unit bench (``tests/unit/decoder_tb.sv``).

===============================================================  ==========  ==========
Phase                                                            Budget      Unit bench
===============================================================  ==========  ==========
hand-over of the block and tail metrics                          24
24 half-iterations of 17 windows of 32 plus 18 pipeline cycles   13,488
output of 128 bytes from the decision register                   130
total                                                            13,642      13,544
requirement                                                      14,000      14,000
===============================================================  ==========  ==========

The decision register, the a-posteriori LLRs and the held half each hold one
block, from its decode until its estimate is taken. A full block is therefore
taken only after byte 127 of the previous block has been transferred and the
estimator has finished with it, however long ``dec_ready`` is held low. Until
then it waits in its half with its tail registers. The estimator finishes
2,482 cycles after the transfer of byte 127 (2,264 when D = 0), and a waiting
block's hand-over starts two cycles after that. The latency in the table
applies to a block that finds the decoder idle.

The decoder does not rely on the spacing of the blocks. With the 7-chip code
at one code period per symbol, blocks complete 174,496 cycles apart, and a
stall of ``dec_ready`` can outlast that. Block n + 1 then waits full in the
other half. If block n is still held when block n + 2 starts, no half is free
and block n + 2 is dropped (section 4.6).

5.8 Memory accesses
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
separate swaps. No macro port receives two accesses in one cycle. The accesses
are listed below.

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

6 Code-aided estimator
======================

After the output stage has sent a block, the estimator reads the block's
stored symbols and the signs of its a-posteriori LLRs. It runs after every
decoded block, whatever ``CTRL.EST_EN`` is. It re-encodes the decisions and
correlates each of the 3,072 data symbols with its re-encoded bit b (sign
sigma = 1 - 2b):

.. code-block:: text

   AI = sum of sigma * y      over the stored LLRs of x_k, z_k and z'_k
   AQ = sum of sigma * r      over their stored residuals

The first pass runs over k in natural order with the decision at k (x and z).
The second runs over j with the decision at pi(j), re-encoded by the second
encoder (z'). Both passes start the encoders in state 0 and ignore the tail.
With D = AI^2 + AQ^2 and T = ``EST_CFG.TARGET``, sampled when the estimator
starts, the coefficients are

.. code-block:: text

   C = sign(AI) * min(511, floor(256 * T * 3072 * |AI| / D))
   S = sign(AQ) * min(511, floor(256 * T * 3072 * |AQ| / D))
   C = 256, S = 0                                   when D = 0

so that a symbol of the estimated amplitude and phase is mapped to T after
correction. The latest C and S are kept with the exponent of their block.
``CTRL.EST_EN``, sampled when a block's decode starts, only decides whether they
are applied. When they are, the engines use them shifted left by one
(saturating to -512..511) for each step by which the new block's exponent is
above that of the estimated block, and right by one (arithmetic) for each step
by which it is below. With ``CTRL.EST_EN`` clear, or before the first estimate
after reset, C = 256 and S = 0. Status bit 11 is set only when a previous
block's estimate was applied.

7 Memories
==========

The six macros are the kit's dual-port SRAMs, each behind a wrapper whose
capture registers take the read data with no logic in front. They are listed
below.

================================  =====================================  ==================================
Instance                          Macro                                  Holds
================================  =====================================  ==================================
``sym_lo_a``, ``sym_hi_a``        ``sky130_sram_2kbyte_1rw1r_32x512_8``  block A, steps 0 to 511 and 512 to
                                                                         1,023
``sym_lo_b``, ``sym_hi_b``        ``sky130_sram_2kbyte_1rw1r_32x512_8``  block B, same split
``ext_lo``, ``ext_hi``            ``sky130_sram_1kbyte_1rw1r_8x1024_8``  extrinsic values and a-posteriori
                                                                         LLRs of bits 0 to 511 and 512 to
                                                                         1,023
================================  =====================================  ==================================

Port 0 of a symbol macro serves the writer and the interleaved reads of the
second decoder, and port 1 the sequential reads and the estimator. Port 0 of an
extrinsic macro only writes, and port 1 serves the a-priori reads and the
estimator. The estimator's addresses reach port 1 through a multiplexer that is
static during an estimation, which is the only logic between an address
register and an SRAM pin.

8 Floorplan
===========

The die is a 4:1 slot between the ranging channel to the north and the
telemetry modulator to the south. The core area is the macro and cell area at
46% utilization. The six macros take 1.545 mm2, and the plan assumed 0.60 mm2
of cells and taps, which gives (1.545 + 0.60) / 0.46 = 4.66 mm2 and a core of
about 4,320 by 1,080 um. The flow recomputes the outline from the synthesized
area with the same ratios. The regions run west to east in the order of the
data, as listed below from the core's west edge at the planned size.

==================  ============  ===============================================================
Region              x (um)        Contents
==================  ============  ===============================================================
receiver front end  0 to 1,100    input registers at the west pins, NCO and mixer, code
                                  generator, correlator bank around the middle of the sample
                                  bus, loops, symbol accumulation at the east end
symbol buffer A     1,130 to      ``sym_lo_a`` north (N), ``sym_hi_a`` south (FS)
                    1,813
decoder core        1,873 to      ``ext_lo`` north (N) and ``ext_hi`` south (FS) at its middle,
                    3,173         engine 0 in the north half, engine 1 in the south half,
                                  address generators, swaps, control and estimator along the
                                  centre line, at no more than 60% local density
symbol buffer B     3,233 to      ``sym_lo_b`` north (FN), ``sym_hi_b`` south (S)
                    3,917
output and APB      3,947 to the  output stage, APB slave, ``dec_``, ``sts_`` and APB pins
                    east edge
==================  ============  ===============================================================

The orientations turn port 0 of every macro towards the horizontal channel
between its pair, and port 1 of the symbol macros towards the decoder core. A
30 um strip between each macro and its long core edge carries the port 1 data
and holds rows with taps. The channel between a pair is the core height less
the two strips and the two macro heights (416.54 um for a symbol macro and
446.46 um for an extrinsic macro), which is about 187 um for the symbol pairs
and 127 um for the extrinsic pair at a 1,080 um core. The symbol channels carry
the clock trunk, the register bus and the writer's path to block B, which
passes beside the extrinsic macros, not between them.

The ACS units are placed with their engine and have no guide of their own,
because square guides around them overflowed at global route. The SRAM read
registers stand at their macro's data pins.

The power grid has met1 rails, met4 vertical straps between the macros and
met5 horizontal straps across the whole die. The met5 straps stand for the chip
grid and carry the block's power pins, and the SRAM rings join them. Static
drop is held to 3% on each of VPWR and VGND with each SRAM taken as 4 mW, which
sign-off adds to the SRAM's own Liberty power, so the estimate is slightly
high. Signal and clock routing stays on li1 to met4. The clock enters at the
west edge, and the tree is built along the channels with the SRAM clock pins
balanced against the registers that capture their data.

9 Timing budgets
================

The budgets below hold at the slow corner (ss, 1.60 V, 100 C) with 5% OCV, the
10% derate on the typical-only SRAM views, 0.37 ns setup uncertainty and the
scan flop's setup of about 0.52 ns. At the ports they also allow 0.3 ns between
a port register's clock and the mean arrival. The ACS loop has (12.218 - 0.37 -
0.52) / 1.05 = 10.8 ns. The sample input has 12.218 - 4.9 - 0.37 - 0.3 - 0.52 =
6.1 ns, the outputs 12.218 - 5.5 - 0.37 - 0.3 = 6.0 ns including clock to
output, and APB 50 - 27.5 - 1.5 = 21 ns. The budgets are listed below.

=====================================  ===========================================================
Path                                   Budget
=====================================  ===========================================================
max* ACS loop, register to register    10.8 ns available, 9.5 ns planned at placement
SRAM read data to capture register     about 4.6 ns from the data's arrival after the falling edge,
                                       with no logic before the register
register to SRAM address and data      one cycle, 0.11 ns setup
``smp_`` inputs to the first register  6.1 ns
register to ``dec_`` and ``sts_``      6.0 ns including clock to output
status to its register-file copy       one cycle, wire only after the source's own logic
copy or shadow to read data            one cycle, through the read multiplexer
APB                                    21 ns in ``pclk``
clock skew within ``clk_core``         0.7 ns, with port registers within 0.3 ns of the mean
                                       arrival
=====================================  ===========================================================

Every stream, status and APB output is driven by a register in the unit beside
its pin, so no port path crosses the die. Every status field that a read
returns is copied into the register file ahead of the read multiplexer, so the
long wires from the status sources end on a register; the copies load in every
cycle and the core end of the handshake takes the address on the same edge.
Every configuration field has a shadow register in the register file, written
with the field from the same write data, which only the read multiplexer
loads. The flow places the configuration registers beside their loads, and
their outputs then need not come back across the die. A read adds no cycle and
``pready`` keeps its four wait states. The register
stages of the changed ports are listed below.

=====================  ==========================================  ============
Port                   Register stages                             Added cycles
=====================  ==========================================  ============
``sts_code_lock``      front end, then output stage                1
``sts_carrier_lock``   front end, then output stage                1
``prdata``             copy or shadow, then read multiplexer       0
=====================  ==========================================  ============

No multicycle or false path is planned inside a clock. Crossings between
``pclk`` and ``clk_core`` are synchronizers and handshake-held buses with a
bounded maximum delay.

10 Size
=======

The plan's per-unit cell estimates are replaced by synthesis. The first
synthesis (run 001, ``NUM_CORR`` = 16, enable flip-flops excluded and prefix
adders everywhere) gave 98,303 cells, and no value of ``NUM_CORR`` from 8 to 24
comes near the planned 38,000 because the engines' storage alone exceeds the
plan's engine budget. ``NUM_CORR`` is therefore 8, the smallest accepted value.
The flow maps write-enabled storage to enable flip-flops and keeps prefix
adders to the ACS recursion and the LLR path sums. The table below lists the
plan's estimates against the synthesis of run 005 (Yosys with the flow's
script at ss_100C_1v60, ``NUM_CORR`` = 8), which includes the pipeline stages
and the symbol-boundary search added for timing and review findings.

===================================================  ==============  =================
Unit                                                 Plan (cells)    Synthesis (cells)
===================================================  ==============  =================
sample input                                         150             35
carrier NCO and mixer                                2,000           1,528
code generator                                       700             630
correlator bank                                      5,120           3,588
acquisition and tracking                             3,000           3,900
symbol accumulation and boundary search              2,000           1,846
symbol writer                                        (above)         279
decoder control and interleaver                      1,500           5,322
log-MAP engine, each                                 12,500          27,909
code-aided estimator                                 1,500           1,783
output stage                                         1,800           3,548
register file                                        1,200           958
APB slave and handshake                              (above)         281
macro capture registers, synchronizers, clock cells                  about 390
total                                                about 43,000    79,536
===================================================  ==============  =================

The decoder control includes 1,902 cells for the tail metrics. One engine
splits as listed below.

=======================================  =================
Part                                     Synthesis (cells)
=======================================  =================
window LIFO                              5,851
boundary store                           3,074
LLR unit                                 5,390
ACS group, forward                       5,122
ACS group, backward                      5,122
branch metric                            1,539
=======================================  =================

The block is about 2.1 times the planned size and above the ceiling of 76,000
cells that the limits give. Its cell area of 0.965 mm2 sizes the core at 46%
utilization, as ``doc/flow.rst`` derives.

11 Test code and verification figures
=====================================

The reset values of ``CODE_CFG``, ``CODE_TAPS`` and ``CODE_INIT`` give a 7-chip
Gold code (degree 3, taps 0x5 and 0x3, start states 1 and 1). At one code
period per symbol a block then takes 3,116 symbols of 56 cycles, about 174,500
cycles. The testbench's workload run decodes back-to-back blocks at 12
iterations with ``dec_ready`` held high and prints
``FIGURE decode_latency_cycles N``, where N is the largest latency of any block
in the run. It counts from the cycle in which the last sample of the block's
last tail symbol enters the design to the cycle of the ``dec_last`` transfer,
which bounds the latency of section 5.7 from above by the depth of the front
end.
