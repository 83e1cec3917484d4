.. ============================================================================
.. plan.rst : design plan and specification
.. ============================================================================

=========================
Danburite-RXB design plan
=========================

1 Design
========

Danburite-RXB is the receive baseband of an 802.15.4z HRP UWB secure-ranging
chip. It takes ten 6-bit I/Q samples each 10.016 ns cycle from the ADC (998.4
Msps, twice the 499.2 MHz chip rate), sums preamble symbols into ten SRAM
banks, correlates the sums into a 1,016-tap channel impulse response (CIR),
finds and interpolates the first path, correlates the STS against an AES-128
counter-mode sequence, decodes the PHR and PSDU, and returns a ranging report
and the frame to the MAC. The ports, registers and packets are given in the
Danburite-RXB interface datasheet.

The block is one flat level, ``danburite_rxb``, on sky130 (sky130hd cells and
sky130_sram_macros). Its size parameter is ``LANES``, the correlator lane count
(even, 20 to 80). Section 13 derives its value from the first synthesis.

1.1 Units
---------

The units and their clock regions are listed below. Regions are the leaves of
the clock plan in section 15. Each unit holds the working copy of the
configuration fields that it uses, on its own region's clock (section 8.5).

==================== ======================= ====================================
Instance             Region                  Function
==================== ======================= ====================================
``u_ingress``        ADC side, accumulator,  capture, FIFO, phase choice,
                     ungated FIFO pointers   DC removal, derotator, gain loop
``u_accumulator``    accumulator             rotator, ten bank slices
``u_correlator``     correlator north, south two broadcast trees, ``LANES`` lanes,
                                             CIR write-back queue
``u_sts_generator``  STS                     AES-128 counter mode, pulse signs
``u_leading_edge``   leading edge            peak, noise, back-search, divider
``u_decoder``        decoder north, south    despreader, SFD, demodulator,
                                             Viterbi, PHR, RS(63,55), PSDU writer
``u_host_link``      MAC side, ungated core, FIFOs, parser, report and frame
                     report
``u_config``         configuration           write buffer, staging registers
``u_sequencer``      ungated core            phases, enables, bank ownership
``u_bank0..9``       ungated core            256x32 SRAM banks
``u_psdu_buffer``    ungated core            1024x8 SRAM
==================== ======================= ====================================

2 Clocks, resets and modes
==========================

============ =========== ============================= ==========================
Clock        Period      Source                        Relation
============ =========== ============================= ==========================
``clk_core`` 10.016 ns   synthesizer divide-by-10      main clock
``clk_adc``  10.016 ns   forwarded with the ADC bus    asynchronous, same rate
``clk_mac``  26.041 ns   crystal reference             asynchronous
``clk_scan`` 40.0 ns     test pin                      shift mode only
============ =========== ============================= ==========================

Each functional clock passes a ``clock_mux`` that selects ``clk_scan`` when
``test_mode`` is 1. Each domain has one asynchronous active-low reset, released
through a two-stage ``reset_sync`` in its own domain and bypassed in test mode.

A crossing never takes the other domain's raw reset. The reset of the other
side is brought in through a two-stage synchronizer on both edges and acts as
a synchronous clear. Gray pointers cross through three stages, one more than
that clear, so that a pointer from before the clear can never arrive after it.
The inbound host FIFO takes only the MAC reset (section 12). Its ``clk_core``
end (read pointer, write pointer synchronizer and MAC reset synchronizer) has
no asynchronous reset and leaves power-up through the synchronous clear, which
acts within three ``clk_core`` edges while the MAC reset is held. Its read
pointer is held in Gray code alone, so that a read cut by the core reset's
assertion changes one flop, which settles to the old or the next pointer.
Reset lengths and the effect of each reset alone are given in the interface
datasheet, section 7.

The two timing modes are ``func`` (``test_mode`` 0, ``scan_en`` 0, all three
functional clocks) and ``shift`` (``test_mode`` 1, ``scan_en`` 1, every
regional gate open through its test enable, ``clk_scan`` only).

3 Transmitted packet
====================

This section defines the packet that the receiver expects, as the reference
model's transmitter builds it. Sample times are counted at 998.4 Msps. The
packet starts at sample time tau.

============ ================================ =================================
Part         Length                           Content
============ ================================ =================================
Preamble     N_pre symbols of 1,016 samples   chip j of the code at sample 8j
SFD          L_sfd symbols                    symbol i is the preamble symbol
                                              times pattern chip i (-1, 0, +1)
Gap          1 symbol                         silence
STS          128 x blocks pulses, 8 samples   pulse p at sample 8p, sign from
             apart                            the AES-128 counter sequence
PHR          21 data symbols of 128 samples   19 PHR bits and 2 tail bits
PSDU         data symbols of 128 samples      RS-coded PSDU and 2 tail bits
============ ================================ =================================

3.1 Data symbols
----------------

Each data bit b_n goes through a rate-1/2, constraint-length-3 convolutional
encoder with generators 5 and 7 (octal): c0 = b_n xor b_n-2 and
c1 = b_n xor b_n-1 xor b_n-2. The encoder starts at zero for the PHR and again
for the PSDU, and two zero tail bits end each part. A data symbol carries one
coded pair. Its burst of eight pulses, 8 samples apart, lies in the first half
of the 128-sample symbol when c0 is 0 and in the second half when c0 is 1. The
burst's pulses carry the scrambler chips, inverted when c1 is 1.

The scrambler is a 15-bit register r, loaded with the ``SCRAMBLER`` seed at the
start of the PHR. For each pulse, out = r[14] xor r[13], r is shifted left
with out entering at bit 0, and the chip is -1 when out is 1, else +1. It
runs on through the PHR and the PSDU, eight steps a symbol.

3.2 PHR
-------

The PHR holds 13 data bits: the PSDU length in bytes in d[9:0] and three free
bits in d[12:10]. They are placed in an 18-bit word at positions 3, 5, 6, 7,
9, 10, 11, 12, 13, 14, 15, 17 and 18 (counted from 1), in order from d[0].
The bit at position 2^i (i = 0 to 4) is the exclusive-or of the data bits
whose position has bit i set. A nineteenth bit is the exclusive-or of all 18.
The bits go out from position 1 to 18, then the nineteenth.

The receiver corrects one error and rejects two: a non-zero syndrome with a
wrong overall parity flips the bit at the syndrome's position (a position over
18 is a failure), and a non-zero syndrome with a right overall parity is a
failure (status 0x04). A length over ``PSDU_LIMIT`` ends the packet with status
0x0C.

3.3 PSDU coding
---------------

The PSDU bytes form a bit stream, least significant bit first. Zero bits pad
it to a multiple of six, and each six bits form one symbol of GF(64), first bit
as the symbol's least significant. GF(64) uses the primitive polynomial
x^6 + x + 1, with alpha = 2. The K symbols are cut into blocks of 55, the last
block shorter. Each block of k symbols m_0 to m_k-1 is the message polynomial
M(x) = sum of m_i x^(k-1-i), and its eight parity symbols are the coefficients
of M(x) x^8 mod g(x), where g(x) is the product of (x + alpha^i) for i = 1 to 8.
A block goes out as its message symbols, then the parity symbols from the
coefficient of x^7 down. Each symbol is sent least significant bit first.

3.4 STS
-------

Key, counter block and ciphertext use the byte order of FIPS-197, with bits
127:120 as byte 0, so ``STS_KEY0`` (key bits 31:0) holds bytes 12 to 15.
Block b of the STS is AES-128 under the ``STS_KEY`` of the counter block whose
bits 127:32 are those of ``STS_COUNTER`` and whose bits 31:0 are
``STS_COUNTER`` bits 31:0 plus b, modulo 2^32. Pulse p takes bit
127 - (p mod 128) of block p / 128, and its sign is -1 when that bit is 1.

4 Ingress
=========

4.1 Capture and FIFO
--------------------

The ADC side registers the 120-bit bus and its word count on every
``clk_adc`` edge and writes them into an eight-word FIFO with Gray pointers.
The core side reads one word a cycle. Each word carries the low four bits of
its count, and the core side checks them: a skipped or repeated word restarts
the ingress (status 0x06 for a reception in progress).

4.2 Fixed latency
-----------------

The budget from the pins to the bin is eleven ``clk_core`` periods. Counted in
``clk_core`` edges after the ``clk_adc`` edge that captures a word, the word is
written into the FIFO one ``clk_adc`` period later, ahead of the second edge.
Its pointer is first sampled at the second edge and leaves the three
synchronizer stages at the fourth, and the read register takes the word at the
fifth. DC removal, the derotator's multiply-add and its rounding take one edge
each, so the word leaves the ingress at the eighth edge. The bank slice's
sample and write registers and the SRAM's own input register write the bin at
the eleventh. With d the time from the capturing ``clk_adc`` edge to the next
``clk_core`` edge, the latency is ten periods plus d, more than 100.160 ns and
at most 110.176 ns.

The core side synchronizes two Gray copies of the write pointer. The direct
copy changes with the write on the rising ``clk_adc`` edge. The early copy is
taken on the falling edge before the write and holds the pointer that the
write will give, so it changes half a ``clk_adc`` period before the slot is
written. The read follows the copy that ``ADC_PHASE`` selects, the decision
pointer, as the table below gives.

============= ============================================== ======
``ADC_PHASE`` ``clk_adc`` edge                               Copy
============= ============================================== ======
0             in the half period after a ``clk_core`` edge   direct
1             in the half period before a ``clk_core`` edge  early
============= ============================================== ======

Either copy, chosen this way, changes at least half a period before the
``clk_core`` edge that first samples it, the first edge after the write. The
early copy changes T/2 + d before that edge, the ``clk_adc`` edge lying d
before a ``clk_core`` edge, and the direct copy T - x before it, the
``clk_adc`` edge lying x after one (T is the period). So the edge count is
eleven at every placement of the two clocks. The distance from the
``clk_core`` edge before the change (T/2 - d for the early copy, x for the
direct one) falls towards zero at the ends of the halves (integration
datasheet, section 5). The slot is written more than three ``clk_core``
periods before the read register takes it, and at least two and a half where
``ADC_PHASE`` is not the calibrated value. With ``ADC_PHASE`` = 1 and the
``clk_adc`` edge in the half period after the ``clk_core`` edge, the early
copy is sampled one edge sooner and the bin is written at the tenth edge.

The FIFO locks when the ADC side starts and again after a lost word. A lock
reads the newest word in the cycle in which the decision pointer steps, and
then one word each cycle, one word behind the decision pointer. Every start
loads the working ``ADC_PHASE``. Where that changes the copy, the read moves to
the newest word of the new copy in the next cycle, so it goes on, repeats one
word or skips one, and the distance check is not made in that cycle. Because a
start word lies at least 48 words ahead of the timebase, the words from W0 - 5
on pass DC removal in order. At any other time a lost or extra ``clk_adc`` edge
moves the decision pointer against the read and restarts the ingress (section
4.1). The timebase of the interface datasheet, section 6, counts words in the
ADC domain and is the word at the ingress output. A start that changes the
copy holds it for one cycle or advances it by two, so it never goes backwards.

4.3 DC removal
--------------

For each of I and Q a 22-bit signed register M follows ten times the DC level
with eight fraction bits. With s the sum of the ten samples of word w and k the
shift that the table below gives for that word:

* M becomes M + (((s << 8) - M) >>> k), with >>> an arithmetic shift,
* the estimate is e = (205 M + 2^18) >>> 19,
* each output sample is the input minus e, saturated to -32..31,

where the e that corrects word w comes from M as it stands after word w - 5,
which leaves the update loop four words of pipeline.

The estimate is clocked with the rest of the ingress core side, from the start
of a reception to its end (section 15), so it acquires again at every start.
It also acquires again at every gain step until the gain is frozen, because
the DC that the front end adds moves with its gain. A step decided on window n
(section 4.5), whose last word is L = W0 + 256n + 255, starts acquisition at
word A = L + 5, which is the word that enters DC removal in the cycle in which
``agc_gain`` takes the new code. The shift is set by the word's place against
the start word W0 and against A as follows.

====================== ===== ==============================================
Words                  k     Use
====================== ===== ==============================================
up to and including W0 0     M is loaded with s << 8
W0 + 1 to W0 + 383     6     acquisition during gain settling
A to A + 383           6     acquisition after the gain step at word A
other words after W0   10    tracking to the end of the reception
====================== ===== ==============================================

A word that lies in more than one range takes k = 6, so a step during an
acquisition extends it to A + 383. The circuit counts the words from A, which
gives the same range because the core side reads one word a cycle.

Word W0 loads M outright, so M from W0 on depends only on the samples of the
reception and never on an earlier reception or on the cycle in which the core
side was last stopped. The estimates of words W0 to W0 + 4 come from words
W0 - 5 to W0 - 1, each taken alone. These words always pass DC removal,
because a start word lies at least 48 words ahead of the timebase. The core
reset clears M.

The 384 words of acquisition from W0 end within the default four settling
symbols (406.4 words). With fewer settling symbols they run on into the
accumulation. With a constant offset and no noise, M holds the offset exactly
from W0 on, so the residual at the end of settling is zero whatever the
earlier level: an offset of +4 LSB on I gives s = 40, M = 10,240 and e = 4
from word W0 + 5. With noise of sigma LSB rms a sample, the weight of 1/64
leaves a residual of about 0.028 sigma rms at the end of settling (0.14 LSB at
5 LSB of noise), and the floor of the shift pulls M down by at most 63, which
is 0.025 LSB.

A step that moves the DC at the ADC by D leaves a residual of D (63/64)^m after
m updates at the new gain. Steps lie at least 256 words apart, so at most 1.8%
of the largest earlier D is left when a step lands, however many steps came
before. The default four settling symbols hold one window end, so at most one
step falls in settling. With the new code at the ADC 3 to 20 words after its
window ends (Danburite-RXB verification, section 1.2), the estimate for the
first accumulated word, W0 + 406, has had 126 to 143 updates at the new gain,
and the residual at the end of settling is at most 0.14 D (0.11 D at the
nominal 7 words). A step during the accumulation restarts it at a nearby
symbol boundary (section 4.5), which the new gain can reach with nearly all of
D left. The residual then falls with a time constant of 64 words, so an
accumulation of N symbols carries on average at most 0.63 D / N into every
bin. At 16 symbols that is 0.04 D, where tracking at 1/1,024 would carry about
0.5 D.

4.4 Derotator
-------------

The derotator turns each DC-free sample by minus the phase of a 24-bit phase
accumulator P. F is the signed 16-bit frequency word in 2^-24 turns a sample
(59.5 Hz a step, 10 ppm of 6,489.6 MHz is about 1,092). At word W0 of a
reception P is 0 and F is the ``FREQUENCY`` register. For sample k of word w
the phase is P_w + kF, and P_w+1 = P_w + 10F modulo 2^24.

The phase picks entry p = ((phase + 2^17) >> 18) mod 64 of a table with
C[p] = round(127 cos(2 pi p / 64)) and S[p] = round(127 sin(2 pi p / 64)). The
outputs are

* I' = sat6((I C + Q S + 64) >>> 7),
* Q' = sat6((Q C - I S + 64) >>> 7).

A change of F made by the tracking loop (section 9.2) takes effect from the
word stated there.

The carrier residual that an accumulation of N symbols tolerates is the one
that turns the phase by a quarter turn over the accumulation, \|dF\| at most
4,128 / N steps of 2^-24 turns a sample: 258 at 16 symbols, 64 at 64, and 4 at
1,024. A larger residual loses more than 1 dB of the peak. The host's initial
word must lie within this of the true offset.

4.5 Gain loop
-------------

In automatic mode the gain loop measures E, the sum of \|I\| + \|Q\| of the raw
samples over windows of 256 words counted from the start word, so window n
holds words W0 + 256n to W0 + 256n + 255. The windows start at W0 because the
ingress core side is stopped between receptions and a window that began before
the start would be incomplete. At the end of a window, E above four times the
high bound steps the gain code down by the step down, and E below four times
the low bound steps it up by the step up, within 0 to 63. Where E is both, the
code steps down. A decision that leaves the code as it was (at 0 or 63, or
with a step of 0) is no step and restarts nothing. The loop runs from the
start word through settling, accumulation, correlation and first path, and the
code freezes once a first path passes detection. In manual mode
``agc_gain`` is the manual code. Each step of the code restarts DC
acquisition at word A (section 4.3). A step while the accumulation runs also
restarts it, with a first-symbol write, at the first symbol that begins in
word A + 2 or later. A code step is 1.5 dB of front-end gain.

5 Accumulator and bank map
==========================

Reception starts at word W0. Symbol s spans sample times 10 W0 + 1016 s to
10 W0 + 1016 s + 1015, and bin n of symbol s is sample 10 W0 + 1016 s + n,
which lies in word lane (n + 6s) mod 10.

Bin n of symbol s is written to bank (n + 6s) mod 10, its arrival lane, at
address n / 10. Its previous sum is read from bank (lane + 4) mod 10 at the
same address, where it was written a symbol earlier. Every bank then serves
exactly one read on port 1 and one write on port 0 a cycle. The first symbol of
an accumulation writes the sample without adding. A sum holds 16-bit I in
bits 15:0 and 16-bit Q in bits 31:16. With at most 1,024 symbols of samples
within -32..31, a sum never wraps.

After the last accumulated symbol S (counted from W0), bin n lies in bank
(n + 6S) mod 10. Reading one address a from all banks gives bins 10a to
10a + 9, rotated by the fixed amount 6S mod 10, and bank and bin parity agree.
Address 101 holds only bins 1,010 to 1,015: the other four positions are
masked as zero.

The accumulation length is the ``ACQUISITION`` symbol count, cut short when
timing tracking is on: it then takes n symbols, the largest n not over the
count with n x 1016 x \|F\| at most 54,525,952 (half a sample of drift), and at
least one.

=========== =============================== ===================================
Addresses   Content                         Written by
=========== =============================== ===================================
0 to 101    preamble sums                   accumulator
128 to 229  CIR, tap k in bank k mod 10 at  correlator
            address 128 + k / 10
230 to 255  STS lags, lag l in bank l mod   correlator
            10 at address 230 + l / 10
=========== =============================== ===================================

6 Correlator
============

The CIR is

   CIR[k] = sum over j = 0..126 of c[j] S[(k + 8j) mod 1016],   k = 0..1015,

for I and Q alike, with c[j] the code chips and S the frozen sums. Each tap
is stored as sat16(CIR[k] >>> ``CIR shift``) in each half of its bank word.

The array is split by parity into two halves, each a complete correlator for
the taps of its parity. The north half holds ``LANES``/2 lanes, a 160-bit
broadcast tree and a write-back queue, all on ``clk_north``, and reads and
writes only the five even banks. The south half holds the same on
``clk_south`` and uses only the five odd banks. A pass reads addresses 0 to
101 from all banks, one address a cycle, and the passes follow each other
without a gap. In pass q, lane m of the half of parity h computes tap
LANES q + 2m + h, and taps above 1,015 are dropped. A lane takes the one or
two bins of its half's five that lie at k + 8j for some j, with its own chip
pointer, and accumulates I and Q in 24 bits.

In the STS the broadcasts carry the derotated ingress samples of their parity
instead, and lane l (numbered over both halves so that lag l has the parity of
its half) accumulates

   R[l] = sum over p of sign[p] x[t_sts + 8p + d0 + l],   l = 0..LANES-1,

where d0 = f - LANES/2, with f the signed first path offset of section 7.1,
lowered by one where t_sts + d0 would be odd, so that the parity of each lag's
samples is that of its lane's half. The lags are stored as sat16(R[l] >>>
``STS shift``).

6.1 Write-back
--------------

Each half writes its own taps through its own write-back queue. The pass base
LANES q is even, so tap k of parity h lies in bank k mod 10 of the same
parity, and a queue never writes the other row. A queue writes the results of
five lanes a cycle, one to each of its banks on port 0, so a pass of ``LANES``
taps is written in ``LANES``/10 cycles, rounded up. The first write of a pass
comes 8 cycles after the pass reads address 101, while the next pass reads.

Both queues are started by the same pass parameters in the same cycle, so
they step together. Each has a done register that is set one cycle after its
last write, and ``correlate_done`` and ``lags_written`` are the AND of the two
queues' registers, sampled by the sequencer on ``clk_core``. Correlation
therefore ends only when both queues are empty. The table gives the cycles of
a correlation at ``LANES`` = 32 (32 passes), counted from its first read.

=================================== ==============
Event                               Cycle
=================================== ==============
first read, pass 0                  0
first write of pass q               102 q + 109
last read, pass 31, address 101     3,263
last write, pass 31                 3,273
``correlate_done``                  3,274
=================================== ==============

6.2 Signals between the halves
------------------------------

No signal passes from one half to the other. The pass control, which holds
the CIR read address, the code window and the STS sign buffers, runs on
``clk_north``. Its read address and enable (9 bits) go to the bank slices of
both rows. The control sends each half the registers listed below, and each
half takes them straight into registers of its own, so the way to the far
half has a whole cycle. Each half also keeps its own mode and rotation
registers, loaded from the sequencer, and its own two sample stages, loaded
from the ingress. The table gives every input of one half besides its clock
and the core reset.

================ ========================================================= =====
Source           Signals                                                   Bits
================ ========================================================= =====
own five banks   port 1 read data                                          160
ingress          derotated samples of the half's parity, I and Q           60
sequencer        ``correlate_start``, ``correlate_rotation`` bits 3:1,     6
                 ``lags_start``, ``reception_stop``
control          phase, coefficient window, first, last and mask flags     15
control          pass start, address, rotation, count, shift, last pass,   24
                 STS flag
================ ========================================================= =====

A half drives only the port 0 write bus of its own five banks (5 enables,
40 address and 160 data bits) and its two done registers.

7 Leading edge
==============

7.1 Preamble first path
-----------------------

The magnitude of a stored tap is m[k] = \|I\| + \|Q\| (17 bits).

* The peak k_pk is the lowest k with the largest m.
* The noise floor is the sum of m[(k_pk + 400 + i) mod 1016] for i = 0..127,
  shifted right by 7.
* Detection passes when m[k_pk] > max(floor, (noise x detection multiplier)
  >> 3), with the floor from ``DETECTION`` bits 31:16.
* The first path threshold is T = (noise x first path multiplier) >> 3. The
  back-search distance i is the largest i in 0..64 with m[(k_pk - i) mod 1016]
  > T, or 0 where there is none. The first path tap is k_fp = (k_pk - i) mod
  1016, and the first path offset is the signed f = k_pk - i (-64 to 1015),
  which is negative when the first path lies before tap 0, in the symbol before
  the peak's. Report word 4 and the CIR window use k_fp, and the first path
  time and the STS lags use f.

7.2 STS first path
------------------

On the lag magnitudes the peak l_pk is the lowest lag with the largest
magnitude, the threshold is T = (m[l_pk] x ratio) >> 8, and l_fp is the
smallest lag in max(1, l_pk - 32)..l_pk with m[l] > T, or l_pk (which is 0
when the peak is at lag 0). A peak equal to ``STS_MINIMUM`` passes. The STS fails
(status 0x03) when \|l_fp - LANES/2\| exceeds the tolerance or m[l_pk] is below
``STS_MINIMUM``.

7.3 Interpolation
-----------------

The final first path is the STS one where an STS is present, else the
preamble one. With a = m[fp - 1], b = m[fp] (preamble taps modulo 1,016) and T
its threshold, the fraction
is 0 when a >= T, 255 when b <= T, and else min(255, ((T - a) << 8) / (b - a)).
The second rule covers b <= a and keeps the dividend within 25 bits. For an STS
first path at lag 0, a is taken as 0. The divide uses the T, a and b of the
last search, which is the STS one where an STS is present. The divide is the
iterative restoring divider of "FPGA Implementation of Fixed point Integer
Divider Using Iterative Array Structure", section VI: one quotient bit a cycle
from a 25-bit dividend and a 17-bit divisor, the residue restored when the
trial subtraction borrows.

The reported time (interface datasheet, report words 2 and 3) is
10 W0 + 1016 s_sts + o + d0 + l_fp - 1 plus the fraction over 256 with an STS,
and 10 W0 + 1016 s_sts + o + f - 1 plus the fraction without one. Here s_sts
is the symbol after the gap that follows the SFD, o the timing offset of
section 9.3, d0 the lag offset of section 6 and f the first path offset of
section 7.1. A peak at tap 3 with its first path at tap 1013 has f = -3, so
its time lies 3 samples before the peak's symbol boundary.

8 Sequencer
===========

8.1 Phases
----------

A reception runs through the phases below. The accumulator region, which
holds the ingress core side, is on in every phase but idle, so the table lists
only the other regions.

================= ==================================================== ==========
Phase             Action                                               Also on
================= ==================================================== ==========
idle              wait for a start packet                              none
wait              wait for word W0, gain loop not yet running          none
settle            gain settling symbols                                none
accumulate        sum symbols into the banks                           none
correlate         CIR into the banks                                   corr.
first path        leading edge on the CIR; below the threshold, back   l.e.
                  to accumulate, else freeze the gain
SFD search        despread each symbol at k_pk                         dec.
STS               lag correlation                                      corr.,
                                                                       STS, dec.
STS end           lags into the banks                                  corr.,
                                                                       dec.
STS first path    leading edge on the lags, divide if the STS passes   l.e., dec.
data              PHR and PSDU into the PSDU buffer                    dec.
report            report and CIR window to the host link               none
frame             frame to the host link, in the background            none
================= ==================================================== ==========

Without an STS the phases STS to STS first path are skipped and the divide
runs on the CIR, with the leading edge on. The sequencer raises a region's
enable one cycle before the region's first active cycle and lowers it only in
a phase in which nothing reads the region's outputs. The configuration and
report regions follow the host link rather than the phase (section 8.5).

8.2 Attempts
------------

A first path below the threshold starts a new accumulation at the first symbol
boundary at least 30 words ahead. After the allowed attempts the reception ends
with status 0x01. The SFD search starts at the first symbol boundary at least 40
words ahead of the first path decision, or of the divide's end where there is
no STS. Without an STS the divide runs right after detection. Counted from the
last accumulated symbol S, the first despread symbol and the first symbol of a
retry are both S + ceil(1,016 / ``LANES``) + 4 (S + 36 at 32 lanes), for every
lane count, peak tap and STS setting. A gain step restarts the accumulation
only while it runs. The symbol count is clamped to 1..1024.

8.3 Bank ports
--------------

============== ================================ ==================================
Phase          Port 1 (read)                    Port 0 (write)
============== ================================ ==================================
accumulate     accumulator reads sums           accumulator writes sums
correlate      correlator reads frozen sums     correlator writes CIR taps
first path     leading edge reads CIR           none
STS end        none                             correlator writes STS lags
STS first path leading edge reads lags          none
report         host link reads CIR window       none
============== ================================ ==================================

A new accumulation starts only after the report has taken its CIR window.

8.4 PSDU buffer
---------------

The decoder writes the PSDU buffer on port 0, the host link reads it on port
1. The buffer is granted to the decoder only after the frame's last read or
after the frame has been dropped by a MAC reset, which counts as its last read.
A packet whose PSDU starts while the previous frame is still being read ends
with status 0x07 and no frame.

8.5 Region enables
------------------

Each gate takes its enable straight from its own register in the sequencer,
and all nine registers are loaded at the same edge. The ingress core side gets
one more copy of the accumulator enable (``ingress_clock_on``), which its
ungated FIFO logic reads. The enables are set as follows.

=========================== ============================================================
Enable                      High in a cycle when
=========================== ============================================================
``enable_accumulator``      the phase is not idle, or a start loads the working copies
``enable_correlator_north`` the phase uses the correlator, or a start loads the copies
``enable_correlator_south`` the phase uses the correlator
``enable_sts``              the phase is STS, or a start loads the copies
``enable_leading_edge``     the phase uses the leading edge, or a start loads the copies
``enable_decoder_north``    the phase uses the decoder, or a start loads the copies
``enable_decoder_south``    the phase uses the decoder, or a start loads the copies
``enable_configuration``    the parser writes, commits or discards staging registers
``enable_report``           a report, frame or read response is being built, or was
                            requested in the cycle before
=========================== ============================================================

A start packet copies every staging register into every working copy in one
cycle (``config_load``), and that cycle's enables are raised for every region
that holds a copy, so one reception never mixes two configurations. A start
that waits for the previous report loads the copies when it arrives. The
working copies sit in the sequencer (ungated), the ingress (accumulator region,
and the ``ADC_PHASE`` bit on the ungated FIFO logic), the correlator's north
half, the STS generator, the leading edge and both decoder halves.

The parser asks for the configuration gate one cycle before each write,
commit or discard. The report gate opens with the report start or a read
request and stays open while the builder has work in hand or a release pulse
to clear, so the builder never stops with a write to the outbound FIFO
pending.

9 SFD search and tracking
=========================

9.1 Despreader and SFD
----------------------

From the first symbol boundary after the first path passes, the despreader
forms for each symbol s

   D_s = sum over j of c[j] x[10 W0 + 1016 s + k_pk + o + 8j]

from the derotated samples. The first despread symbol sets the reference R
and the reference magnitude A = \|Re R\| + \|Im R\|, with decision +1. For each
later symbol the decision z_s is 0 when 2 (\|Re D_s\| + \|Im D_s\|) < A, else the
sign of Re(D_s conj R), +1 for zero. A non-zero decision sets R to z_s D_s.
The SFD is found at symbol s when the last L decisions, the reference's +1
among them, equal the SFD pattern (an SFD length of 0 means 16). The search
gives up after max(1, time-out) despread symbols, the reference included.
One symbol of silence follows the SFD, which gives the decision, the first AES
block and the lane set-up a symbol's time, so s_sts = s + 2. No match within
the SFD time-out ends the reception with
status 0x02.

9.2 Carrier tracking
--------------------

With carrier tracking on, each non-zero decision after the first computes
e = Im(z_s D_s conj R), with R taken before its update, and adds the loop step
to F when e > 0, or subtracts it when e < 0 (no change when e is 0). F wraps
at the ends of its 16-bit range. A change made on symbol s takes effect from
word W0 + ceil(1016 (s + 3) / 10). The STS and the data hold the last F.

9.3 Timing tracking
-------------------

A peer whose carrier is off by F steps has a sample clock off by the same
ratio, and its pulses drift by F / (6.5 x 2^24) of the elapsed time. The peak
tap k_pk is measured on the sum of the N accumulated symbols S - N + 1 to S
(section 5, after any restart and the cut), so it marks the peer's timing at
the middle of that span, S - (N - 1) / 2. With timing tracking on, a drift
register D and the offset o follow the drift from that point to the start of
each window.

At the first despread symbol s0 of an attempt (section 8.2), D starts at
508 F (2 (s0 - S) + N - 1), the drift from the middle of the accumulation to
s0, and o starts at 0. The sequencer gives the span 2 (s0 - S) + N - 1 with
the SFD start. D then adds the amounts in the table below, where s_sfd is the
symbol at which the SFD is found and F is the carrier loop's value (section
9.2).

================================= =========== ====================================
Before                            Added       F used
================================= =========== ====================================
despread symbol s0 + 1            1016 F      F at s0
despread symbol s + 1, up to the  1016 F      F as the decision of symbol s - 1
gap symbol s_sfd + 1                          leaves it
STS start, symbol s_sfd + 2       1016 F      F as the SFD decision leaves it
data symbol 0                     8 N_sts F   last F
data symbol n, n >= 1             128 F       last F
================================= =========== ====================================

The add for symbol s + 1 must be complete before that symbol's window opens,
which comes before the decision of symbol s, so it takes the F that the
decision of symbol s - 1 leaves.

After the start value and after each add, while D is at least 54,525,952
(half a sample), o drops by one and D by 109,051,904 (one sample). While D is
below -54,525,952, o rises by one and D rises by 109,051,904. D then lies
within half a sample of zero, so every window lies within half a sample of
the peer's pulses. D is 34 bits wide, which holds it for every 16-bit F and
every accumulation while s0 - S is at most 255 symbols.

The start value is formed by shift and add over the span's b bits and reduced
in r steps of one sample a cycle while the first window's base is divided,
and the first window waits for the tracker. Its base is ready max(26,
b + r + 3) cycles after the SFD start reaches the decoder, and the first
window opens no earlier than 38 - ceil(r / 10) cycles after it, because the
SFD search starts at least 40 words ahead of it. At 40 ppm with N = 12 and
s0 = S + 45 the span is 101 (b = 7) and r = 2, so the base is ready after
26 cycles. Any 16-bit F meets the bound while s0 - S is at most 75 symbols.

The despreader, the STS start and the demodulator use the offset of their
window, counted once. The STS starts with the offset of symbol s_sfd + 2
(``timing_offset``), and data sample times are 10 W0 + 1016 (s + 2) +
8 N_sts + 128 n + 64 h + 8 i + k_pk + o_n.

10 STS
======

The STS starts at t_sts = 10 W0 + 1016 s_sts + o. The generator runs one AES
round a cycle, so a block of 128 signs takes 11 cycles against the 102.4
cycles that its pulses last. The lanes correlate as section 6 states. After the
last pulse the lanes write the lags, and the leading edge finds the STS first
path. The divide runs only if the STS passes.

11 Data decoding
================

The PHR starts at t_phr = t_sts + 8 N_sts, or t_sts without an STS. For data
symbol n and half h the demodulator forms

   C_h = sum over i = 0..7 of g_i x[t_phr + 128n + 64h + 8i + k_pk + o]

with g_i the scrambler chips. With sI and sQ the signs of Re R and Im R (+1
for zero), r_h = sI Re C_h + sQ Im C_h. The position decision is c0 = 1 when
\|r_1\| > \|r_0\|, and r_sel is r_1 then, else r_0. The soft values are

* L0 = sat4((\|r_1\| - \|r_0\|) >>> demodulator shift),
* L1 = sat4((-r_sel) >>> demodulator shift),

signed 4-bit, positive for a coded 1. The Viterbi decoder has four states,
numbered 2 b_n + b_n-1 after bit b_n. Its branch metric is the sum of
(c ? L : -L), and it keeps the path with the largest metric. Its traceback is
24 symbols and ties go to the predecessor with b_n-2 = 0. After data symbol n
of the PSDU it streams bit b_n-23 from the best state (the lowest on ties),
and the last 22 bits of a part come from state zero. Input without errors
decodes exactly. The PHR check follows section 3.2 and the RS decoder corrects
up to four symbol errors a block; a block with more fails the packet (status
0x05). A block fails when the error locator has a degree above four, fewer
roots among the block's positions than its degree, or a zero derivative at a
root. Decoding stops at the first failing block. The PHR checks are made in
this order: 0x04, 0x0C, then 0x07 (no grant once the PHR is decoded). A length of zero ends with status 0x00 and no PSDU symbols.
The PSDU writer stores byte i at address i of the PSDU buffer.

12 Host link
============

The host link holds a 16-word FIFO in each direction. Its parser runs on the
core side, writes staging registers, and commits a write packet on its last
word. The builder sends the report, then the frame from the PSDU buffer, then
any read data. Only the MAC reset clears the inbound FIFO. The core reset
neither clears it nor lowers ``host_in_ready``, and the parser takes no word
while it is in reset, so words wait and are parsed after it. Each inbound word
carries a first-word bit, which the ``clk_mac`` side derives from its
packet-open flag (set by an accepted word without last, cleared by one with
last and by the MAC reset). The parser leaves reset in its header state, where
it drops every word without that bit, so the rest of a packet whose first word
it read before a core reset is discarded and the next packet is taken whole.
When the core side can no longer complete a frame, the ``clk_mac`` side ends it
with the 0xEE word.

On the core side the parser and the read side of the inbound FIFO are
ungated. The builder and the storage of the outbound FIFO run on the report
region's clock, which is on only while a report, frame or read response is
built. The outbound write pointer, both pointer synchronizers and the
synchronous clear from the ``clk_mac`` reset stay on the ungated clock, because
a clear needs an edge: a MAC reset while the report gate is closed must still
return the write pointer to zero, or the ``clk_mac`` side would see the words
of an old report again after its reset.

13 Size and floorplan
=====================

13.1 Size
---------

The lane count was set from synthesis at the slow corner (ss, 100 C,
1.60 V). At 34 lanes the block came to 91,540 cells, and each lane pair
costs about 1,370 cells, so 32 lanes come nearest the planned 90,000. The
write-back split by parity and the regional gating of the ingress,
configuration and report builder brought the block to the figures below
(synthesis of the RTL at its freeze), the SRAMs apart.

==================== ======= ============
Unit                 Cells   Area (um2)
==================== ======= ============
``u_correlator``     32,050  331,148
``u_ingress``        15,330  163,621
``u_decoder``        11,101  111,454
``u_sts_generator``  7,437   69,111
``u_leading_edge``   7,021   65,723
``u_accumulator``    4,636   56,965
``u_sequencer``      4,410   44,528
``u_host_link``      4,421   64,280
``u_config``         3,777   56,523
banks, copies, glue  2,473   20,039
Total                92,656  983,392
==================== ======= ============

The scan swap adds about 9% to the cell area and placement repair about 12%
more, so the placed scan netlist of layout run 29 holds 1,220,797 um2. On
the second floorplan of release 1.3 repair adds about 9%, and the placed
scan netlist of layout runs 68 and 69 holds 1,184,806 um2.

13.2 Outline
------------

Release 1.3 takes the second floorplan of section 13.4, with the macros on
the die's edges, on a die of 2,610 x 1,800 um (4.698 mm2), within the die
area goal. This section gives the first floorplan, with the banks in an
array across the middle of the die, which releases 1.0 and 1.2 keep, and
the measurements that led to the second.

The first floorplan's die is 2,920 x 2,085 um (6.09 mm2, aspect 1.40),
with a core 10 um inside its edge. Its parts are set as follows.

* The bank array is two rows of five banks turned by 90 degrees (397.5 x
  479.8 um each), even banks north, all in one orientation with the write
  side east and the read side west. The columns run in the order of the
  accumulator's map, banks 0, 4, 8, 2 and 6 in the north row and 1, 5, 9, 3
  and 7 below them, because bank b adds to the sum that bank b + 4 (mod 10)
  read. Each channel then holds the read side of one bank and the write side
  of the bank that takes its data. The channels are 110 um wide and the row
  pitch is 584.8 um (215 cell rows and eleven met5 pitches), so the array
  spans 2,428.9 x 1,064.6 um from x 310.0 and y 291.0 um.
* The south band below the array is 280 um high and holds the ADC pins,
  the ingress and the odd-tap half of the correlator, which is fenced in a
  104 um strip along the south row.
* The keep-out is a fifth of the width by a quarter of the height (584 x
  521 um) in the north-west corner. The passage between it and the array is
  208 um high.
* The north band above the array is 710 um high, with the even-tap half of
  the correlator fenced in a 162 um strip along the north row, the STS
  generator and the leading edge at its west end, and the PSDU buffer flush
  with the core in the north-east corner.
* The west strip is 300 um wide and the east strip 171 um.

The 56% rule asks for about 4.7 mm2: the placed scan netlist's 1.22 mm2 of
cells over 56%, with the macros, their halos and the keep-out, which is the
specification's die area goal. That outline does not route on met1 to met4,
and the cause was measured (layout runs, records 2.15 to 2.17):

* The logic alone, placed without the SRAMs in an open core under the same
  grid, routes globally on met1 to met4 at every placed density tried, up to
  81%. Density in the bands is therefore not what limits the outline.
* The SRAMs take 58, 48, 42 and 22% of the tracks of met1 to met4 on the
  die, and the power grid another 1 to 9% a layer. Every signal of a bank
  and every net between the two sides of the array must pass the channels,
  the row gap, the strips or the band edges. On run 18's floorplan rebuilt
  with this netlist (run 42) the channels held 45% of the overflow at 14%
  cell density, and tiles at 75% density and over held almost none.
* A channel of turned banks carries the read data of one bank and the write
  data of the next, about 290 signals at its mouths, and needs about 110 um.
  Banks turned back, with their long edges to the logic (runs 43 and 44),
  need narrow channels for their own pins, but two rows of five then span
  the core's width at the goal's area, and about 1,230 nets cross each row
  through five passages of 37 um.
* At the goal's area with 110 um channels (run 45) the bands held 74% of
  their free area and the 190 um south band lacked tracks across, where the
  ADC traffic and the channels' mouths meet.

Outlines of 5.13 to 5.80 mm2 with 110 um channels came within a few gcell
edges of routing (runs 46 to 56), but none closed every target: the
detailed route failed at the channels' mouths along the north row in four
of them, and the one that routed clean (5.61 mm2, run 53) missed setup at
the slow corner by 0.168 ns on a net that the router took from the passage
below the keep-out into the first channel. Further ECO-stage steps closed
setup on that layout (+0.025 ns, run 61), but its routed clock tree came to
4.998 ns of clk_core insertion and 0.790 ns of skew at ss, against 4.5 and
0.6 ns, with the leading edge's region latest (records 2.17 and 2.18). The passage between the array
and the keep-out is 0.75 of the die height less the south band and the
array, so a lower die narrows it (208 um at 2,085 um, 107 um in run 53).
The first floorplan therefore stays at 2,920 x 2,085 um, the smallest of
its kind that has closed. The cause, every net between the north and the
south logic passing between two macros, is removed by the second
floorplan.

13.3 Utilization by region
--------------------------

Utilization is the placed scan netlist's standard-cell area (taps, fill and
decap excluded) over the region's free area, which excludes the macros with
their 10 um halos and the keep-out. Only the correlator halves are fenced,
so the table gives both the cells that the plan assigns to a region (from
the synthesized units, with the repair buffers of layout run 23 in the core
line) and the cells that were placed there, from the placement of layout
run 29 (``make check-floorplan``).

============ ============ ============ ======== ============ ========
Region       Free (um2)   Planned      Planned  Placed       Placed
============ ============ ============ ======== ============ ========
West strip   426,095      116,679      27.4%    120,344      28.2%
Channels     560,475      52,289       9.3%     49,294       8.8%
South band   791,544      414,900      52.4%    361,265      45.6%
North band   1,436,199    417,323      29.1%    655,359      45.6%
East strip   172,311      73,651       42.7%    34,536       20.0%
Core         3,386,625    1,216,913    35.9%    1,220,797    36.0%
============ ============ ============ ======== ============ ========

Repair buffers, 142,071 um2 in run 23, belong to no unit and are counted
only in the core line of the planned columns.

13.4 Second floorplan
---------------------

Every outline of section 13.2 kept the banks in the middle of the die, so
every net between the north and the south logic passed between two macros.
The second floorplan puts the eleven macros on the die's edges and the logic
in one region between them, so that no net passes between two macros except
their own pins. It is laid out on a die of 2,610 x 1,800 um (4.698 mm2,
aspect 1.45), with the core 10 um inside the edge and the keep-out of
522 x 450 um in the north-west corner.

The macros are placed as follows (lower-left corners in um before they are
snapped onto the site and row grid; ``make floorplan`` prints the placed
boxes).

============== ============ ============ ================= ========================
Macro          Orientation  Corner       Edge              Faces the logic
============== ============ ============ ================= ========================
bank 1         R270         20.0, 260.0  west, lower       port 1, east
bank 0         R270         20.0, 844.8  west, upper       port 1, east
banks 5 7 9 3  R0           574.9, 20.0  south, in a row   port 1, north
                            step 511.8
banks 4 6 8 2  MX           574.9,       north, in a row   port 1, south
                            1,382.5
                            step 511.8
PSDU buffer    MY           2,134.7,     east, middle      read port's address,
                            655.0                          clock and data
============== ============ ============ ================= ========================

Bank b adds to the sum that bank b + 4 (mod 10) reads, so the banks form
the rings 0, 4, 8, 2, 6 and 1, 5, 9, 3, 7. The turned banks take place 0
and each row is folded (4, 6, 8, 2 and 5, 7, 9, 3 west to east), so that
no link spans more than two places (about 1,030 um). The two turned banks
stand 584.8 um apart (215 cell rows, eleven met5 pitches), so that the met5
pairs lie on the lower ground and power bars of both.

Every bank read returns on dout1 after the falling edge, in every phase
(section 8.3), so port 1 faces the logic. Its long edge carries dout1, clk1
and addr1[0] (34 pins). The other long edge carries din0, wmask0, clk0,
addr0[0] and addr1[7:4] (42 connected pins, and the unused dout0), and it
faces the boundary. Those pins reach the logic through a strip of 20 um
(the core margin and the halo, no cells) between the bank and the die
edge, and then through the gaps beside the bank. The short edges carry
addr0[7:1], csb0 and web0 (nine pins) and addr1[3:1] and csb1 (four). The
widths follow from those counts, with 80% of each layer's tracks.

=============================== ======== ============ ====================
Passage                         Width    Nets across  Tracks (80%)
=============================== ======== ============ ====================
strip behind a bank             20.0 um  21 at most   70 (met1, met3)
gap between two banks of a row  31.7 um  55           82 (met2, met4)
keep-out to bank 4              42.9 um  30           110 (met2, met4)
gap between the turned banks    105 um   55           cells at 40% at most
=============================== ======== ============ ====================

The gaps between two banks of a row, the gap between the keep-out and
bank 4 and the rows between bank 0 and the keep-out are closed by the
boundary or the keep-out, carry only their banks' pins and take no cells
(placement blockages, with their taps removed).

The pins keep the specification's edges. The ADC bus (122 pins) and the
gain code (six) enter on the south edge west of the south row, between x 21
and 559 um, below bank 1 and in the 137 um gap between the halos of bank 1
and bank 5 (the ADC gap). The host link's 72 pins enter on the east edge
above the PSDU buffer (y 1,125 to 1,359 um), the 36 scan and test pins on
the west edge below bank 1 (y 36 to 243 um), and clk_core on the west edge
between bank 0 and the keep-out (y 1,331 to 1,346 um). The PSDU buffer is
mirrored so that its read port's address, chip select and clock face the
logic, and its write port's face the die edge.

The units lie along the data flow. The ingress (164,000 um2 synthesized,
more than the corner's free area) fills the south-west corner below bank 1
and the ADC gap and spreads north from the gap's mouth. Each correlator
half is fenced in a strip along its own bank row, from the row's west end
to the core's east edge, sized at 56%. The accumulator's bank slices sit
at the port 1 edge of their banks. The STS generator and the leading edge
take the west of the middle beside banks 0 and 1, the decoder the middle
and east, and the host link the east beside its pins and the PSDU buffer.
The sequencer and the configuration stay free, and the tree hub is placed
at the centre of the clk_core sinks.

The regions below are those of ``make check-floorplan`` and the placement
report. Their free area excludes the macros with their halos and the
keep-out, and the check counts the cells whose centres lie in a region.
The placed densities are those of release 1.3 (layout run 69), set against
the density probe (record 2.15), under which the logic alone routed
globally at up to 81% placed density.

=============== ============ ============== =========================
Region          Free (um2)   Placed, run 69 Holds
=============== ============ ============== =========================
ingress corner  157,595      67.1%          ingress
south band      748,161      55.9%          accumulator, odd half,
                                            south decoder, ingress
north band      732,604      55.3%          even half, STS, leading
                                            edge, decoder, control
east strip      439,319      58.3%          host link, decoder's east
core            2,077,679    57.0%          all
=============== ============ ============== =========================

The core's figure (57.02%) lies just over a point above the goal of 56%. The
die area goal rules, and the figure is listed with its cause.

A region's density bound is a plan figure and no requirement. The rule that
held each region to 56% rested on the assertion that a band at 74% does not
route on met1 to met4, which the density probe disproved. The floorplan
check holds each region to 75% at placement, six points under the probe's
81% for the tree's and the repair's share, and the core to the goal of 56%
within a point.

The clock enters at the west edge below the keep-out. Its trunk runs east
along the row of the port and then to the hub at the centre of the clk_core
sinks, with the nine regional gates and the ungated root together there as
in section 15. The 22 SRAM clock pins lie on the die's edges, the eleven
clk0 pins on the edges that face the boundary, and take a root and a tree
of their own, balanced to the gated leaves.

The grid is that of section 16. The met5 straps run across the banks of
both rows and join their upright met4 bars at every crossing, and the pairs
over the turned banks join their lower bars. The block is fed at the met5
strap ends on the west and east edges and at the met4 strap ends on the
south and north edges, which lie below bank 1, in the ADC gap and between
the banks. Each bank is fed along its met5 straps from the nearer of the
west and east edges.

14 Spare groups and late changes
================================

From release 1.4 the layout carries spare groups, so that a late change of
function can be made in the metal layers alone. A group is a fixed set of
cells with every input tied through the group's own tie cell and every
output open. Its mix serves the common late fixes, and the levels below
keep every cell quiet until a change uses it. The cells are those of
``sky130_fd_sc_hd``.

========================== ===== =============================== ===================================
Cell                       Count Use                             Inputs
========================== ===== =============================== ===================================
``inv_2``                  4     polarity, inverting gates       low
``nand2_2``, ``nor2_2``    2     conditions, or an inverter with low
                           each  both inputs joined
``a21oi_2``, ``o21ai_2``   1     a term added to a condition     low
                           each
``xor2_2``                 1     a conditional inversion         low
``mux2_2``                 1     a select or a load enable       low
``buf_4``                  1     a long or heavily loaded net    low
``sdfrtp_1``               1     a register bit, scan-ready      ``CLK``, ``D``, ``SCD``, ``SCE`` low,
                                                                 ``RESET_B`` high
``conb_1``                 1     the group's tie                 none
========================== ===== =============================== ===================================

The spare register therefore has no clock, stands on no chain and has its
scan enable tied. Its reset is released, so it holds whatever state it
powered up in.

14.1 Shape, grid and count
--------------------------

A group stands on two abutting rows, 24.4 um long. The lower row holds the
register, the XOR, the mux and the buffer; the upper row the eight
inverting gates, the two complex gates and the tie cell, which keeps a free
site on each side, since ``conb_1`` beside some cells breaks npc.2 in the
GDS. Tap cells in the way are stepped over.

Groups stand on a grid of 150 um over the core. No group cell stands within
10 um of a macro's halo, the keep-out, a blockage or a row's end, nor in a
pin strip (20 um deep along each pin group, and 10 um beyond it), so a grid
point that falls there moves to the nearest legal place within 40 um or is
left out. After the grid, a group is added at the point of the free core
farthest from every group centre until none lies farther than 104 um. The
points are sampled on every second row at 10 um. Of nine offsets of the
grid, the one that needs the fewest groups is kept.

The table gives the outcome in layout run 77.

============================================ ============
Figure                                       Run 77
============================================ ============
Groups (on the grid, added for reach)        116 (84, 32)
Spare cells                                  1,740
Spare cell area                              14,804 um2
Share of the free core (2,077,679 um2)       0.71%
Farthest placed cell from a group centre     106.6 um
Fewest free inverting gates within 150 um    8
============================================ ============

About 90 groups and 0.55% of the free core were first expected. Grid points inside the macro rows' halos, the keep-out and
the pin strips fall away, and the groups added along those edges and in
the ingress corner bring every cell within the reach. The floorplan check
bounds the distance from every placed cell to its nearest group centre at
110 um, and counts at least eight free spare inverting gates (``inv_2``,
``nand2_2``, ``nor2_2``) within 150 um of every placed cell.

14.2 Stage
----------

The placement stage places the groups after the scan chains are stitched
and before the SRAM read buffers, repair and detailed placement, and fixes
every cell (``FIRM``). The combinational cells and the tie nets are
dont-touch, so repair neither sizes nor buffers them. The register is not,
since the tree builder stops at a register that it may not touch, and it is
fixed in place instead. Every spare instance is named ``spare_gNN_CELL_K``
(group ``NN`` numbered from the south-west corner by bands of the grid,
``K`` counting that cell in the group), and its tie nets ``spare_gNN_lo``
and ``spare_gNN_hi``.

14.3 How the checks see them
----------------------------

Spare cells are instances of the layout netlist. LVS, the views' netlists
and the power analysis include them, so their leakage is in the power
figure and their outputs extract as nets with one pin. The equivalence
check finds cells that the RTL lacks. Their outputs are no compare point,
so eqcheck leaves them out, and the project's equivalence job refuses any
unread cell that carries neither the spare prefix nor the antenna repair's
load prefix. The sign-off command gives no setting for such cells: its
equivalence and structure checks passed on every configuration with no
entry, comparing the 19,877 working registers, so the prefix rule rests on
the project's job. The project's clock check, the floorplan check's scan-enable
item, and the chain and shift checks count spare registers apart from
working registers, expect each to have no clock, no chain and a tied scan
enable, and fail on a spare that breaks this. A change that uses a spare
register names it to these checks as used, and they then judge it as a
working register, which on ``clk_core`` must hang from the gate of its
nearest gated register. The floorplan check's group items also judge each
change's routed database, with the gates that the change used named. The
count of free inverting gates round each cell is then a figure, since a
change uses gates up.

14.4 Changes in the metal layers
--------------------------------

A metal-only change keeps the base layers: the same cells in the same
places, fill and taps included, with the ports, pins, outline and clock
tree. It takes the nearest free spare gates, moves their inputs from the
tie to the signals, and routes only the nets whose pins changed, the tie
nets of the groups used among them. No diode can be added, so the route
runs without the antenna cure and the change stops if a net breaks the
antenna rule. A change that needs a register bit joins the spare
register's clock pin to the nearest leaf of its region's gate and stitches
it into the nearest chain of its domain after a working flop, both in
metal. Its sign-off configuration then lists the register under the frozen
check's exceptions, since the tree's sinks and one chain change, and the
clock check judges the tree again.

Release 1.4 makes two changes on this base, each with a sign-off
configuration of its own. Release 1.2's write-only STS key is made again
with the nearest group's tie in place of an added tie cell. The ADC change
(offset-binary samples, the Danburite-RXB interface datasheet, section 1.1)
inverts bit 5 of each of the 20 samples on spare inverters between the
capture registers and the FIFO.

15 Clock plan
=============

Each functional clock enters at its pin and passes its scan clock mux, which
stands beside the pin. A trunk of two placed ``clkinv_16`` stages carries
``clk_core`` from its mux to one hub at the centre of the ``clk_core``
sinks, which lies near the middle of the die in the second floorplan. The
nine regional gates, the root of the ungated tree and the root of the SRAM
clock pins' tree stand at the hub, with
the enable registers beside them, so every gate takes the trunk at the same
time. The leaves of most regions spread over much of the die, since
placement is not fenced, so gates near their leaves would add the way to the
farthest gate to every tree. Below each gate the tree builder balances the
leaves, and delay cells right behind the faster gates bring every leaf tree
to the latency of the slowest. The Danburite-RXB clock plan gives the
measured arrivals, skew and insertion delay by region. The gates, their
leaves and enables are listed below, with the ``clk_core`` flops behind each
in the synthesized netlist.

=========================== ======================================= =========================== =====
Gate                        Leaves                                  Enable                      Flops
=========================== ======================================= =========================== =====
``u_gate_accumulator``      ingress core side, rotator, bank slices ``enable_accumulator``      3,309
``u_gate_correlator_north`` correlator, even taps, working copy     ``enable_correlator_north`` 4,018
``u_gate_correlator_south`` correlator, odd taps                    ``enable_correlator_south`` 3,263
``u_gate_sts``              STS generator                           ``enable_sts``                693
``u_gate_leading_edge``     leading edge                            ``enable_leading_edge``     1,082
``u_gate_decoder_north``    Viterbi, RS, PSDU writer                ``enable_decoder_north``    1,221
``u_gate_decoder_south``    despreader, demodulator                 ``enable_decoder_south``      991
``u_gate_configuration``    write buffer, staging registers         ``enable_configuration``    1,565
``u_gate_report``           report builder, outbound FIFO storage   ``enable_report``             701
=========================== ======================================= =========================== =====

Always on are the sequencer with its working copy, the host parser, the
crossing ends on the ``clk_core`` side (the FIFO pointers, their
synchronizers and the synchronous clears from the other side's reset), the
ingress FIFO's read pointer, lock and word count, and the core reset
synchronizer. The SRAM clock pins are ungated too. These hold 1,245 of the
18,088 ``clk_core`` flops, so 93.1% of the flops lie behind a regional gate,
against a goal of 90%, and the ungated share of 6.9% stays under the 8% that
the plan allows. The ungated flops are listed by unit below.

================================ ======
Unit                             Flops
================================ ======
sequencer                           917
host parser                         158
ingress FIFO, core side             110
outbound FIFO, write side            27
inbound FIFO, read side              27
ingress output hold-back              3
core reset synchronizer               2
ingress ``ADC_PHASE`` copy            1
================================ ======

No enable is held high to raise the share. In the workload run of the
testbench, four back-to-back receptions with frames, the enables are high for
these shares of the ``clk_core`` cycles (``make duty`` on the RTL of commit
8f8e809).

=========================== ======
Enable                      Duty
=========================== ======
``enable_accumulator``      95.0 %
``enable_correlator_north`` 28.8 %
``enable_correlator_south`` 28.8 %
``enable_sts``               3.8 %
``enable_leading_edge``      1.8 %
``enable_decoder_north``    51.9 %
``enable_decoder_south``    51.9 %
``enable_configuration``     0.3 %
``enable_report``            0.6 %
=========================== ======

The accumulator region is on for nearly the whole run because the ingress
core side must run from each start to the end of its report, and the
workload starts the next reception as soon as a report has gone.

The ingress FIFO keeps its lock while the ingress core side is stopped, so a
stop and a start that keeps ``ADC_PHASE`` leave the pointer distance and the
pin-to-bin latency unchanged (section 4.2). The gated
read register is checked against the word count only after an edge of its
own clock, and the words of the last reception that the gated pipeline still
holds are not passed on until five edges after a start.

16 Power grid
=============

Supplies are ``vccd1`` and ``vssd1``. Met1 rails run along the cell rows.
Met4 straps, 1.6 um wide at a 54.4 um pitch, run north and south, and stay
out of the keep-out. Met5 straps, pairs of 1.6 um with 1.8 um between them,
run east and west at a 53.165 um pitch, which is one eleventh of the
584.8 um between the two turned banks, so both take the same strap phase
and each turned bank's supply bars along its lower edge get a via row for
their full length. The banks of the north and south rows keep their met4
bars upright, and every met5 strap that crosses them joins them. The SRAM
rings join the met5 straps through macro grids. The grid is fed only at
the strap ends on the die boundary, where the block has its supply pins.
Static drop is held to 3% of the supply on each rail, with 6 mW for each
bank and 3 mW for the PSDU buffer.

17 Scan
=======

Every flop is swapped for its scan flop after the floorplan, and sixteen
chains are stitched by location after global placement. They snake through
100 um bands, east and west in turn. The chain lengths below are those of
the routed netlist of layout run 29 (``make scan-chains``).

======== ========== ======= ===============================================
Chains   Clock      Flops   Notes
======== ========== ======= ===============================================
0 to 13  clk_core   1,293   or 1,294, balanced within one flop
14       clk_adc    1,133   the four falling-edge flops follow the first flop
15       clk_mac    638
======== ========== ======= ===============================================

No chain mixes clocks or ends on a synchronizer's first stage. The
falling-edge flops of the ``clk_adc`` chain act as lockup stages, so that
chain shifts in 1,132 cycles. Each chain end reaches ``scan_out`` through an
and2 gate with ``test_mode``, so ``scan_out`` is 0 in the functional mode.
In shift mode every clock mux selects ``clk_scan`` and every regional gate
is open through its test enable.

In a capture cycle the muxes still select ``clk_scan`` while ``scan_en`` is
0, so the crossings between the three domains become paths of one clock
and the regional gates follow their enables. The sign-off modes are the
functional and shift modes. The project's capture check times this cycle
at 40 ns on the routed database at ss and ff, and release 1.4 meets it with
+0.102 ns of hold (the Danburite-RXB integration datasheet, section 8).

18 Area and power recovery
==========================

Release 1.4's base (layout run 82) places 1,199,443 um2 of cells, 57.7% of
the free core, and its workload draws 203.8 mW. Records 2.26 splits both.
The changes below were chosen from that split. Each was weighed by what it
recovers and by what it costs the clock, timing and test targets.

18.1 SRAM port clock gates
--------------------------

The 22 SRAM clock pins draw 42.05 mW, 1.91 mW each, whether or not their
port is selected. The workload selects a bank's write port in 12.9% of its
cycles, its read port in 36.8% and the PSDU buffer's ports in 0.2%. Each
port therefore gets a clock gate of its own (``sdlclkp_4``, ``u_gate_write``
and ``u_gate_read`` inside each SRAM wrapper) whose enable is the port's
select of the same cycle, the signal that drives its ``csb`` pin. The port
is then clocked exactly in the cycles in which it is selected.

The macro registers its select on the rising edge, and while the clock is
low a selected port holds its row's wordline on. With a stopped clock a
port would keep the last row of a burst open, and the accumulator writes
back into the row it has just read. Each gate is therefore also open in the
cycle after its port was selected, from a register (``write_last``,
``read_last``) that follows the port's enable, so the port deselects just as
with a free clock. Both registers are set in reset, so both ports tick
through reset and leave it deselected. Read data is valid until just after
the next edge of the port, as before, and every reader samples it in the
cycle after the read.

The recovery is at most 32 mW: 16.6 mW on the write ports, 12.1 mW on the
read ports and 3.8 mW on the PSDU buffer, less an edge after each burst and
the gates' own power of under 0.5 mW. A bank's enables pass the select of its bank slice from registers
of the accumulator and the correlator, and the PSDU buffer's come from
registers of the PSDU writer and the report builder. Each gate is placed
beside its clock pin. The gate's enable has to settle before the rising
edge by the latch's setup (about 0.43 ns at ss, against 0.10 ns for the
``csb`` pin), and passes an OR gate, so its path has about 0.8 ns less than
the path to ``csb``. The flow and sign-off time it as the gate's setup
check. The SRAM root keeps its own tree, now ending at the 22 gates. Each gate adds
its delay (about 0.3 ns at ss) to its SRAM pin alone, and the SRAM pins were
the earliest sinks of the tree (3.873 ns against 4.305 ns in run 69), so
insertion and skew are not expected to grow. Hold into the SRAM pins is
repaired as before, with the later clock at the pin. ``scan_en`` holds every
port gate open in shift mode, as it does the regional gates, so the macros
see the same edges in test as before. The 22 new registers hang on the SRAM
root, and the share of ``clk_core`` flops behind a regional gate falls by
about 0.1 point.

18.2 Clock gates inferred by synthesis
--------------------------------------

Synthesis maps 6,190 registers with an enable to ``edfxtp_1``, which the
scan swap turns into ``sedfxtp_1`` (36.3 um2) against ``sdfxtp_1`` (26.3
um2) for a flop without the enable. Their feedback muxes take 61,959 um2,
5.2% of the placed area and more than the 36,000 um2 that separate the core
from 56%. Clock gates with a test enable (``sdlclkp``) inferred by
synthesis under the regional gates would save about 10 um2 for each gated
register, less the gates, and stop the clock pins of idle registers, whose
pins and leaf wire draw 36 mW in the correlator, decoder and ingress.

Each inferred gate adds its own delay (0.40 to 0.62 ns at ss) between a
regional tree and its registers, since the tree builder balances the
gate's clock pin as a sink, and the routed tree has about 0.3 ns of
insertion margin. An inferred gate's test enable would have to be joined
to ``scan_en`` in the scan swap, and the equivalence job would need the
resets named to prove the gated netlist. Section 18.5 gives the outcome.

18.3 Input pin buffers
----------------------

Every input pin gets a port buffer of the flow's own at its edge, whatever
cells placement put on its net before. This takes up the pin net of
host_in_data[5] (379 um in run 82, records 2.25). It costs one ``buf_4``
for each such pin.

18.4 Placement repair
---------------------

Resizing repair buffers with slack, and clock tree cells sized by load, were
weighed too. The block closes setup by about 0.1 ns at ss, so placement
gives back only the slack that is left after the setup repair
(``repair_timing -recover_power``), and the placer's own buffering and
sizing stays virtual, since the repair after it chooses its own. The tree
cells draw 3.96 mW and the clock wire 20.32 mW, and a smaller driver would
save part of the first alone, so the trees are kept.

18.5 As built
-------------

Release 1.5 builds the SRAM port gates (18.1), the input pin buffers (18.3)
and the placement repair of 18.4. The inferred gates of 18.2 were not
built. Synthesis inferred none on the RTL, because every register's clear
passes the reset synchronizers' test bypass, and with the bypass removed in
a trial the gates added 0.7 to 1.2 ns of insertion at ss against the 4.5 ns
bound (records 2.27). Left to the placer, the write ports' gates went to
their macros' ends and drew bank-slice registers after them, which
deepened the accumulator's tree, so each port gate is fixed before
placement beside its macro's halo on the core side, level with its pin.

The core places at 57.3% against the 56% target, which stays listed. The
workload's power falls from 203.8 mW to about 174 mW.

19 Outline at the utilization target
====================================

Release 1.5 placed 1,191,458 um2 of cells, 57.3% of the free core of the
2,610 x 1,800 um outline, against the specification's 56%. Its die area
goal (4,700,000 um2) came from the placed netlist of the first RTL freeze;
the RTL freeze of release 1.5 (commit 7eb7ab5) with the SRAM port gates and
116 spare groups needs more core, and the specification's limit now holds
the die area at most 4,760,000 um2. Release 1.6 keeps release 1.5's RTL and
netlist and places them on the outline derived below.

19.1 Outline
------------

The figures are those of release 1.5's placement (layout run 95, the base
of run 105) and of the floorplan check's free core (plan 13.3: the core
less the macros with their 10 um halos and the keep-out).

========================================== ============== =============================================================================================================================
Item                                       um2            Source
========================================== ============== =============================================================================================================================
Cells at placement, run 95                 1,191,458      ``make check-floorplan``, run 95
of which the synthesized units' cells      1,069,054      placement report, cells by unit
of which the rest                          122,404        repair buffers 61,867, cells remapped by repair 35,210, spare groups 14,804, port and SRAM output buffers, port gates, sizing
Free core at 56%                           2,127,604      cells over 0.56
Ten banks with halos (499.78 x 417.50 um)  2,086,582      macro size and ``macro_halo``
PSDU buffer with halo (475.30 x 466.46 um) 221,708        macro size and ``macro_halo``
Keep-out in the core                       about 0.05 die a fifth of the width by a quarter of the height, less the margin
Core margin                                10 um          all round
========================================== ============== =============================================================================================================================

The free core of an outline W x H is then about (W - 20)(H - 20) less
2,308,290 um2 of macros and halos and (W/5 - 10)(H/4 - 10) of keep-out, on
whole sites (0.46 um) and rows (2.72 um). The north row needs the keep-out,
the 43 um gap beside it and four banks at the 511.78 um pitch, so W is at
least 2,598 um, and the floorplan check holds the aspect to 1.4 within
0.05. The outline keeps release 1.5's columns and grows in height only:

* W = 2,610.3 um, 5,631 sites (release 1.5 had 5,630), so the east
  column and every x place of the macros, fences and pins stay as they
  were;
* (W - 20)(H - 20) - 512.06 (H/4 - 10) = 2,127,604 + 2,308,290 gives
  H = 1,820.5 um; on whole rows and within the goal the outline takes
  H = 1,823.5 um, 663 rows.

The outline is 2,610.3 x 1,823.5 um, 4,759,882 um2 (goal 4,760,000),
aspect 1.43. The floorplan check reads a free core of 2,136,328 um2
(2,077,679 in release 1.5), which holds run 95's cells at 55.77% and
leaves 4,960 um2, 0.23 points, for the spread of the placement repair and
the spare reserve of section 19.4.

The closed gaps (the six gaps between the banks of a row, the rows
between bank 0 and the keep-out and the gap between the keep-out and
bank 4, 59,244 um2 outside the halos) count as free core under the
specification's rule but take no cells, so the cells have 2,077,084 um2
to stand on.

19.2 Floorplan on the new outline
---------------------------------

Every macro keeps its x place and orientation of plan 13.4. The north row
moves up with the outline (24.48 um on the rows), the PSDU buffer by about
half of it and the turned banks by two rows, keeping their 215 rows
between them, so the met5 straps stay on their lower ground bars and the
faces, gaps, strips and rings of plan 13.4 are unchanged (``make
floorplan`` prints the placed boxes).

============== ============ =================== ============================
Macro          Orientation  Placed corner (um)  Release 1.5
============== ============ =================== ============================
bank 1         R270         19.78, 266.56       19.78, 261.12
bank 0         R270         19.78, 851.36       19.78, 845.92
banks 5 7 9 3  R0           575.00, 19.04       the same
banks 4 6 8 2  MX           575.00, 1,406.24    575.00, 1,381.76
PSDU buffer    MY           2,134.86, 666.40    2,134.86, 655.52
============== ============ =================== ============================

The rows between bank 0 and the keep-out stay blocked, but for a window of
80 um at the west edge beside the clock port, where placement fixes the
clock mux in the row nearest the port and the trunk's first stage stands
beside it (clock plan 5). The turned banks stand four rows lower than the
outline's growth would put them (run 110), so that the window holds a
spare group with its 10 um clearances (section 19.4): the window's cells
lay 444 um from every group otherwise. The keep-out is 522.06 x 455.88 um, from
y 1,367.62 um to the north edge; nothing else of it changes.

The regions follow the rows: the ingress corner is x 0 to 565, y 0 to
427.5 um; the south band the south row's strip and the middle below
y 911.75 um (half the height); the north band the middle above it and the
north-east corner above the north row's halo (y 1,395.36 um); the east
strip x 1,900 to 2,610.3 between the rows' halos. The fences of the
correlator halves (section 13.4) are sized by placement from their cells
at the goal and stand as before, the northern one from y 1,229 to 1,396 um.
The pins keep their groups and fractions of their edges; clk_core lies at
0.7335 to 0.7475 of the west edge (y 1,337.5 to 1,363.0 um), inside the
window. The hub of the regional gates stands at the centre of the
clk_core sinks as before (1,362.1, 880.1 um in runs 121 and 127). The spare grid
is that of section 19.4.

The added 58,649 um2 of free core is spread over the middle of the die
along the whole width: the south band gains 17,305 um2, the north band
22,566, the east strip 16,509 and the ingress corner 2,270.

19.3 The added room and the placement repair
--------------------------------------------

The added room lowers the mean density by 1.5 points but moves no unit
nearer its neighbours, so the placement repair was expected to stay at
release 1.5's 122,000 um2 or to grow a little with the middle's longer
north-south wires. On the new outline at release 1.5's placement density
of 0.60 the repair read 126,987 to 127,941 um2 in runs 109 to 114, and the
core 56.0% to 56.1%. A denser global placement (0.66) keeps the units'
cells closer and shortens the wires that the repair buffers: run 116
placed 125,226 um2 of repair and 55.87% of the core, with its placed setup
at -0.206 ns against -0.276 ns at 0.60 (run 114). At 0.70 (run 117, a
placement only) the core read 55.64% but the placed setup fell to
-0.424 ns (TNS -18.3 ns), so 0.66 is kept. Giving slack beyond the target
to area in placement and its repair (run 112) read 56.00% at a placed
setup of -0.871 ns, and a smaller slew and capacitance margin in the
placement repair (run 113) 56.09%; neither is kept.

19.4 Spare groups and the reserve for the known late change
-----------------------------------------------------------

Release 1.4's ADC change took all 20 of its gates from groups 00, 02, 04
and 05 in the ingress corner, and left 407 cells with fewer than eight
free inverting spares within 150 um (the fewest 2). On release 1.5's
hand-off database (run 107) the floorplan check reads 908 free inverting
spares after the change, 183 cells with fewer than eight within 150 um,
the fewest 4 (at ``hold83882``). The check now judges that bound on a
change's database as on the base, and fails run 107's.

Release 1.6 places its groups in three passes:

* a grid of full groups (plan 14.1) on a triangular lattice of 175 um,
  rows 151.6 um apart and every second row shifted by half the pitch,
  which covers the core to the reach with fewer groups than the square
  grid of 150 um (its points lie at most 101 um from a grid point, against
  106 um);
* a reserve for the known change, in the box x 0 to 740 um, y 0 to 430 um
  that holds the ADC capture registers (y 11 to 27 um along the south
  edge), every gate that the change takes (within 75 um of its register in
  run 107) and every cell within 150 um of those: each sampled place of
  the box keeps 28 inverting gates (the check's eight and the change's 20)
  within 144 um, the radius short of 150 um by the sampling of places on
  every second row at 10 um. Reserve groups hold inverting gates alone
  (eight ``inv_2``, four ``nand2_2``, four ``nor2_2`` and their tie,
  83.8 um2), twice a full group's inverting gates in two thirds of its
  area, and are named ``spare_rNN``; a reserve group goes to the legal
  site, at or round the worst place, that makes up most of the places'
  shortfall;
* full groups where a place still lies beyond the 104 um reach, as
  before.

The ADC change takes its gates from the full groups only, so the reserve
stays for a change after it. Of the nine grid offsets the one with the
least spare area is kept.

19.5 As built
-------------

Release 1.6 builds the outline of 19.1 with the floorplan of 19.2, global
placement at density 0.66, the spare groups and reserve of 19.4 and the
clock of clock plan 5. Its base (layout run 128, the release run's rebuild
of run 127) places 1,193,468 um2 of cells, 55.87% of the free core
(regions 65.9, 55.3, 54.0 and 56.4%), routes with 4.313 ns of clk_core
insertion and 0.543 ns of skew at ss, and draws 175.35 mW in the workload.
The routed repair gives the early sinks and the far SRAM inputs their own
buffers (records 2.29).

20 Release 1.7
==============

20.1 Changes
------------

Release 1.7 freezes the RTL again with release 1.2's write-only STS key and
the ADC change in it, and with the mends of the ingress phase choice (4.2),
the signed first path offset (7.1), the timing tracker's start and rounding
(9.3) and the inbound FIFO kept through a core reset (12). The late changes
of releases 1.2 and 1.4 are therefore not made in the metal layers any more.
The layout keeps release 1.6's outline, floorplan, placement settings and
clock trunk, with the changes below.

* SRAM inputs. The address, mask, select, write-enable and data inputs are
  held to 0.5 ns of transition at every corner, the default maximum
  transition of the macro's Liberty, whose tables end at 0.04 ns. The flow
  reads copies of the Liberty with that limit in place of 0.04 ns, and the
  routed repair gives each input over the slew margin a buffer before the
  timing repair, which then mends the paths through those buffers. The
  buffer stands 150 um before the pin, or halfway on a shorter wire, and
  for a pin on the macro's side away from its driver (port 0 faces the
  die's edge) in the channel beside the nearer end of that side, since the
  wire reaches such a pin round the macro.
* SRAM side of the clock. The 44 sinks of the SRAM root (two port gates and
  two registers a macro) get placed buffers in place of a tree of the tree
  builder: for each macro a branch input and a driver at the hub, the
  driver on the long wire to the macro, and one buffer beside each port's
  gate for the gate and its register. Each branch is padded like a leaf
  tree, timed at its macro's clock pins from the SRAM root's input. Delay
  cells then bring the earlier port of a macro to the later one and each
  register to its port's clock pin.
* Delay cells never carry a tree past the latency target by more than the
  tolerance, because the routed repair can delay an early sink but cannot
  speed a late one.
* Scan clock. Placement repair, which in the functional mode sees the scan
  clock's wire to the clock muxes as a signal, may put small inverters on
  it. The tree stage makes each of them the clock inverter of its kind and
  keeps it, and the wire, from repair.
* Spare reserve. The reserve groups of 19.4 are placed until every place of
  the ingress box has the floorplan check's eight inverting gates within
  reach, since no known change takes gates there now.

20.2 As built
-------------

Release 1.7 (layout run 143, records 2.30) places 1,192,296 um2 of cells,
55.81% of the free core (regions 65.5, 55.0, 53.7 and 57.4%), with 101 full
spare groups and 4 reserve groups. The tree stage's latency target is
2.958 ns, set by the accumulator's tree; the SRAM branches reach their
macro pins in 2.1 to 2.5 ns before padding. The routed block reads 4.433 ns
of clk_core insertion and 0.566 ns of skew at ss (1.853 and 0.318 ns at
ff), and the sign-off +0.105 ns of setup and +0.048 ns of hold, 176.42 mW
in the workload and 0.73% of IR drop. The SRAM inputs read at most
0.561 ns at ss, seven of 582 over the bound, 0.370 ns at tt and 0.270 ns at
ff.
