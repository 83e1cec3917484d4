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
the clock plan in section 14.

==================== ======================= ====================================
Instance             Region                  Function
==================== ======================= ====================================
``u_ingress``        ADC side, ungated core, capture, FIFO, phase compensation,
                     accumulator             DC removal, derotator, gain loop
``u_accumulator``    accumulator             rotator, ten bank slices
``u_correlator``     correlator north, south two broadcast trees, ``LANES`` lanes,
                                             CIR write-back queue
``u_sts_generator``  STS                     AES-128 counter mode, pulse signs
``u_leading_edge``   leading edge            peak, noise, back-search, divider
``u_decoder``        decoder north, south    despreader, SFD, demodulator,
                                             Viterbi, PHR, RS(63,55), PSDU writer
``u_host_link``      MAC side, ungated core  FIFOs, parser, report and frame
``u_config``         ungated core            staging and working registers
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
written into the FIFO at the first, its pointer crosses three synchronizer
stages, a read register and the phase compensation follow, and DC removal,
the derotator's multiply-add and its rounding take one edge each, so the word
leaves the ingress at the eighth edge. The bank slice's sample and write
registers and the SRAM's own input register write the bin at the eleventh. Where
``ADC_PHASE`` is 1 and the ``clk_adc`` edge lies in the half period before the
``clk_core`` edge, the count is twelve edges, which is still eleven periods to
within half a period: no circuit can count one figure on both sides of
coincident edges, so the time, not the edge count, is the fixed figure.

The pointer distance that the core side sees after a start depends on where the
``clk_adc`` edge falls against ``clk_core``. At the start the core side
compares the distance with two: at three it skips the compensation stage, and
at two it uses it. The compare is made on the synchronized write pointer at the
``clk_core`` edge that lies farther from the ``clk_adc`` edge, as set by the
``ADC_PHASE`` register, so that the decision point stays half a cycle away from
the board's calibrated phase. The timebase of the interface datasheet, section
6, counts words in the ADC domain and is not moved by this choice.

4.3 DC removal
--------------

For each of I and Q a 22-bit signed register M follows ten times the DC level
with eight fraction bits. With s the sum of the ten samples of a word:

* M becomes M + (((s << 8) - M) >>> 10), with >>> an arithmetic shift,
* the estimate is e = (205 M + 2^18) >>> 19,
* each output sample is the input minus e, saturated to -32..31,

where the e that corrects word w comes from M as it stands after word w - 5
(zero before word 4), which leaves the update loop four words of pipeline.

M is cleared by the core reset only, and runs on every word, so the estimate is
settled before a reception starts.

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
that turns the phase by a quarter turn over the accumulation, |dF| at most
4,128 / N steps of 2^-24 turns a sample: 258 at 16 symbols, 64 at 64, and 4 at
1,024. A larger residual loses more than 1 dB of the peak. The host's initial
word must lie within this of the true offset.

4.5 Gain loop
-------------

In automatic mode the gain loop measures E, the sum of |I| + |Q| of the raw
samples over windows of 256 words aligned to the timebase. At the end of a
window, E above four times the high bound steps the gain code down by the step
down, and E below four times the low bound steps it up by the step up, within
0 to 63. The loop runs from the start word through settling, accumulation,
correlation and first path, and the code freezes once a first path passes
detection. In manual mode ``agc_gain`` is the manual code. Each step of the
code restarts the accumulation at the next symbol boundary with a first-symbol
write. A code step is 1.5 dB of front-end gain.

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
count with n x 1016 x |F| at most 54,525,952 (half a sample of drift), and at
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

The array is split by parity. The north half holds ``LANES``/2 lanes fed from
the five even banks, the south half the same number fed from the odd banks,
each by its own 160-bit broadcast tree. A pass reads addresses 0 to 101 from
all banks, one address a cycle. In pass q, lane m of the half of parity h
computes tap LANES q + 2m + h, and taps above 1,015 are dropped. A lane takes
the one or two bins of its half's five that lie at k + 8j for some j, with its
own chip pointer, and accumulates I and Q in 24 bits. At the end of a pass the
taps enter the write-back queue, which writes each bank at most once a cycle
on port 0. Correlation ends only when the queue is empty.

In the STS the broadcasts carry the derotated ingress samples of their parity
instead, and lane l (numbered over both halves so that lag l has the parity of
its half) accumulates

   R[l] = sum over p of sign[p] x[t_sts + 8p + d0 + l],   l = 0..LANES-1,

where d0 = k_fp - LANES/2, lowered by one where t_sts + d0 would be odd, so
that the parity of each lag's samples is that of its lane's half. The lags are
stored as sat16(R[l] >>> ``STS shift``).

7 Leading edge
==============

7.1 Preamble first path
-----------------------

The magnitude of a stored tap is m[k] = |I| + |Q| (17 bits).

* The peak k_pk is the lowest k with the largest m.
* The noise floor is the sum of m[(k_pk + 400 + i) mod 1016] for i = 0..127,
  shifted right by 7.
* Detection passes when m[k_pk] > max(floor, (noise x detection multiplier)
  >> 3), with the floor from ``DETECTION`` bits 31:16.
* The first path threshold is T = (noise x first path multiplier) >> 3. The
  first path k_fp is (k_pk - i) mod 1016 for the largest i in 0..64 with
  m[(k_pk - i) mod 1016] > T, or k_pk where there is none.

7.2 STS first path
------------------

On the lag magnitudes the peak l_pk is the lowest lag with the largest
magnitude, the threshold is T = (m[l_pk] x ratio) >> 8, and l_fp is the
smallest lag in max(1, l_pk - 32)..l_pk with m[l] > T, or l_pk (which is 0
when the peak is at lag 0). A peak equal to ``STS_MINIMUM`` passes. The STS fails
(status 0x03) when |l_fp - LANES/2| exceeds the tolerance or m[l_pk] is below
``STS_MINIMUM``.

7.3 Interpolation
-----------------

The final first path is the STS one where an STS is present, else the
preamble one. With a = m[fp - 1], b = m[fp] and T its threshold, the fraction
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
and 10 W0 + 1016 s_sts + o + k_fp - 1 plus the fraction without one. Here s_sts
is the symbol after the gap that follows the SFD, and o the timing offset of
section 9.3.

8 Sequencer
===========

8.1 Phases
----------

================= ==================================================== ==========
Phase             Action                                               Regions on
================= ==================================================== ==========
idle              wait for a start packet                              none
wait              wait for word W0, gain loop not yet running          none
settle            gain settling symbols                                acc.
accumulate        sum symbols into the banks                           acc.
correlate         CIR into the banks                                   acc., corr.
first path        leading edge on the CIR; below the threshold, back   acc., l.e.
                  to accumulate, else freeze the gain
SFD search        despread each symbol at k_pk                         dec.
STS               lag correlation                                      corr., STS,
                                                                       dec.
STS end           lags into the banks                                  acc., corr.
STS first path    leading edge on the lags, divide                     acc., l.e.,
                                                                       dec.
data              PHR and PSDU into the PSDU buffer                    dec.
report            report and CIR window to the host link               acc.
frame             frame to the host link, in the background            none
================= ==================================================== ==========

Without an STS the phases STS to STS first path are skipped and the divide
runs on the CIR. The sequencer raises a region's enable one cycle before the
region's first active cycle and lowers it only in a phase in which nothing
reads the region's outputs.

8.2 Attempts
------------

A first path below the threshold starts a new accumulation at the first symbol
boundary at least 30 words ahead. After the allowed attempts the reception ends
with status 0x01. The SFD search starts at the first symbol boundary at least 40
words ahead of the first path decision. Without an STS the divide runs right
after detection. A gain step restarts the accumulation only while it runs. The
symbol count is clamped to 1..1024.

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

9 SFD search and tracking
=========================

9.1 Despreader and SFD
----------------------

From the first symbol boundary after the first path passes, the despreader
forms for each symbol s

   D_s = sum over j of c[j] x[10 W0 + 1016 s + k_pk + o + 8j]

from the derotated samples. The first despread symbol sets the reference R
and the reference magnitude A = |Re R| + |Im R|, with decision +1. For each
later symbol the decision z_s is 0 when 2 (|Re D_s| + |Im D_s|) < A, else the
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
to F when e > 0, or subtracts it when e < 0 (no change when e is 0). A change made on symbol s takes
effect from word W0 + ceil(1016 (s + 3) / 10). The STS and the data hold the
last F.

9.3 Timing tracking
-------------------

A peer whose carrier is off by F steps has a sample clock off by the same
ratio, and drifts by one sample every 6.5 x 2^24 / F samples. With timing
tracking on, a drift register and the offset o start at zero for the first
despread symbol s0. Before each later despread symbol and before the gap
symbol the register adds 1016 F, and the STS starts with the gap's offset
(``timing_offset``). Before data symbol 0 it adds 8 N_sts F once (the STS),
and before each later data symbol 128 F, with F as it stands at the add.
After each add, while the register is at least 109,051,904 (one sample), o
drops by one and the register by that amount, and while it is at most minus
that, o rises by one and the register rises by that amount. The despreader, the
STS start and the demodulator use the offset of their window, counted once:
data sample times are 10 W0 + 1016 (s + 2) + 8 N_sts + 128 n + 64 h + 8 i +
k_pk + o_n.

10 STS
======

The STS starts at t_sts = 10 W0 + 1016 s_sts + o. The generator runs one AES
round a cycle, so a block of 128 signs takes 11 cycles against the 102.4
cycles that its pulses last. The lanes correlate as section 6 states. After the
last pulse the lanes write the lags, and the leading edge finds the STS first
path and runs the divide.

11 Data decoding
================

The PHR starts at t_phr = t_sts + 8 N_sts, or t_sts without an STS. For data
symbol n and half h the demodulator forms

   C_h = sum over i = 0..7 of g_i x[t_phr + 128n + 64h + 8i + k_pk + o]

with g_i the scrambler chips. With sI and sQ the signs of Re R and Im R (+1
for zero), r_h = sI Re C_h + sQ Im C_h. The position decision is c0 = 1 when
|r_1| > |r_0|, and r_sel is r_1 then, else r_0. The soft values are

* L0 = sat4((|r_1| - |r_0|) >>> demodulator shift),
* L1 = sat4((-r_sel) >>> demodulator shift),

signed 4-bit, positive for a coded 1. The Viterbi decoder has four states,
branch metric sum of (c ? L : -L), and keeps the path with the largest metric.
Its traceback is 24 symbols, ties go to the predecessor with b_n-2 = 0, bits
are streamed from the best state (the lowest on ties), and the last 22 bits of
a part come from state zero. Input without errors decodes exactly. The PHR check follows section
3.2 and the RS decoder corrects up to four symbol errors a block; a block with
more fails the packet (status 0x05). A block fails when the error locator has
a degree above four, fewer roots among the block's positions than its degree,
or a zero derivative at a root. Decoding stops at the first failing block. The
PHR checks are made in this order: 0x04, 0x0C, then 0x07 (no grant once the
PHR is decoded). A length of zero ends with status 0x00 and no PSDU symbols.
The PSDU writer stores byte i at address i of the PSDU buffer.

12 Host link
============

The host link holds a 16-word FIFO in each direction. Its parser runs on the
core side, writes staging registers, and commits a write packet on its last
word. The builder sends the report, then the frame from the PSDU buffer, then
any read data. Its ``clk_mac`` side keeps a packet-open flag, set by an
accepted word without last and cleared by one with last, and not cleared by
the core reset. After a core reset the parser discards words up to the next
last word only when that flag was set. When the core side can no longer
complete a frame, the ``clk_mac`` side ends it with the 0xEE word.

13 Size and floorplan
=====================

13.1 Size
---------

The lane count was set from synthesis at the slow corner (ss, 100 C,
1.60 V). At 34 lanes the block came to 91,540 cells, and each lane pair
costs about 1,370 cells, so 32 lanes come nearest the planned 90,000. The
table gives the cells by unit at ``LANES`` = 32, the SRAMs apart.

==================== ======= ============
Unit                 Cells   Area (um2)
==================== ======= ============
``u_correlator``     31,722  328,850
``u_ingress``        14,522  157,145
``u_decoder``        10,224  100,070
``u_sts_generator``  6,814   58,467
``u_leading_edge``   6,742   63,042
``u_config``         5,262   82,763
``u_accumulator``    4,651   57,104
``u_host_link``      4,542   65,228
``u_sequencer``      4,262   42,427
banks, glue, gates   1,225   8,083
Total                89,966  963,178
==================== ======= ============

Of the 89,966 cells, 19,517 are registers. The scan swap adds about 9% to
the cell area and placement repair about 10% more.

13.2 Outline
------------

The die is 3,020 x 2,120 um (6.40 mm2, aspect 1.42), with a core 10 um
inside its edge. Its parts are set as follows.

* The bank array is two rows of five banks turned by 90 degrees (397.5 x
  479.8 um each), even banks north, with 110 um channels between the
  columns and a row pitch of 584.8 um (215 cell rows and eleven met5
  pitches), so the array spans 2,428.9 x 1,064.6 um from x 425.0 and
  y 250.2 um.
* The south band below the array is 250 um high and holds the ADC pins and
  the ingress.
* The keep-out is a fifth of the width by a quarter of the height (604 x
  530 um) in the north-west corner. The passage between it and the array is
  275 um high.
* The north band above the array is 805 um high, with the PSDU buffer in its
  north-east corner 30 um from both edges.

The 56% rule alone would allow a smaller die. Every region of this outline
lies under 56% (section 13.3), and the densest one, the north band, at 40%.
The outline is set by routing instead. At 50 um the array channels
overflowed the global route by 17,572 tracks, because the placer keeps the
two correlator halves together beside the write-back queue that both feed,
so the odd banks' read data cross the array in the channels. Fencing the
halves into their bands doubled the wire length and was dropped. Channels of
110 um and a passage of 275 um leave the global route under 500 tracks of
overflow against the derated capacity, with no gcell edge short of tracks,
and the detailed route closes with no violation. The layout runs record
each step.

13.3 Utilization by region
--------------------------

Utilization is the placed scan netlist's standard-cell area (taps, fill and
decap excluded) over the region's free area, which excludes the macros with
their 10 um halos and the keep-out. Placement is not fenced, so the table
gives both the cells that the plan assigns to a region and the cells that
were placed there, from the placement of layout run 14.

============ ============ ============ ======== ============ ========
Region       Free (um2)   Planned      Planned  Placed       Placed
============ ============ ============ ======== ============ ========
West strip   593,454      249,696      42.1%    208,933      35.2%
Channels     560,475      52,529       9.4%     43,169       7.7%
South band   697,124      377,137      54.1%    176,487      25.3%
North band   1,667,523    294,558      17.7%    668,576      40.1%
East strip   156,151      74,852       47.9%    54,739       35.1%
Core         3,674,727    1,151,904    31.3%
============ ============ ============ ======== ============ ========

Repair buffers, 103,133 um2, belong to no unit and are counted only in the
core line.

14 Clock plan
=============

Each functional clock enters at its pin and passes its scan clock mux, which
stands beside the pin. A trunk of two placed ``clkinv_16`` stages carries
``clk_core`` from its mux to one hub at the centre of the ``clk_core``
sinks, in the array channel between the second and third bank columns. The
seven regional gates and the root of the ungated tree stand at the hub, so
every gate takes the trunk at the same time. The leaves of most regions
spread over much of the die, since placement is not fenced, so gates near
their leaves would add the way to the farthest gate to every tree. Below each
gate the tree builder balances the leaves, and delay cells right behind the
faster gates bring every leaf tree to the latency of the slowest. The
Danburite-RXB clock plan gives the measured arrivals, skew and insertion
delay by region. The gates, their leaves and enables are listed below.

============================== ============================ ======================
Gate                           Leaves                       Enable
============================== ============================ ======================
``u_gate_accumulator``         rotator, bank slices         ``enable_accumulator``
``u_gate_correlator_north``    correlator, even taps        ``enable_correlator_north``
``u_gate_correlator_south``    correlator, odd taps         ``enable_correlator_south``
``u_gate_sts``                 STS generator                ``enable_sts``
``u_gate_leading_edge``        leading edge                 ``enable_leading_edge``
``u_gate_decoder_north``       Viterbi, RS, PSDU writer     ``enable_decoder_north``
``u_gate_decoder_south``       despreader, demodulator      ``enable_decoder_south``
============================== ============================ ======================

The configuration, sequencer, ingress core side and host link core side are
ungated. They hold 5,826 of the 17,746 ``clk_core`` flops, so 67.2% of the
flops lie behind a regional gate, against a goal of 90%. The goal cannot be
met while these units stay ungated, because it allows at most 1,775 ungated
flops, and the configuration alone holds 2,332 in its staging and working
copies.

15 Power grid
=============

Supplies are ``vccd1`` and ``vssd1``. Met1 rails run along the cell rows.
Met4 straps, 1.6 um wide at a 54.4 um pitch, run north and south, and stay
out of the keep-out. Met5 straps, pairs of 1.6 um with 1.8 um between them,
run east and west at a 53.165 um pitch, which is one eleventh of the bank
row pitch, so both bank rows take the same strap phase and each bank's
supply bars along its lower edge get a via row for their full length. The
SRAM rings join the met5 straps through macro grids. The grid is fed only at
the strap ends on the die boundary, where the block has its supply pins.
Static drop is held to 3% of the supply on each rail, with 6 mW for each
bank and 3 mW for the PSDU buffer.

16 Scan
=======

Every flop is swapped for its scan flop after the floorplan, and sixteen
chains are stitched by location after global placement. They snake through
100 um bands, east and west in turn.

======== ========== ======= ===============================================
Chains   Clock      Flops   Notes
======== ========== ======= ===============================================
0 to 13  clk_core   1,267   or 1,268, balanced within one flop
14       clk_adc    1,133   the four falling-edge flops follow the first flop
15       clk_mac    638
======== ========== ======= ===============================================

No chain mixes clocks or ends on a synchronizer's first stage. The
falling-edge flops of the ``clk_adc`` chain act as lockup stages, so that
chain shifts in 1,132 cycles. Each chain end reaches ``scan_out`` through an
and2 gate with ``test_mode``, so ``scan_out`` is 0 in the functional mode.
In shift mode every clock mux selects ``clk_scan`` and every regional gate
is open through its test enable.
