.. ============================================================================
.. verification.rst : reference model, test cases and testbench runs
.. ============================================================================

===========================
Danburite-RXB verification
===========================

1 Test cases
============

The test cases are stimulus and expected output that the reference model in
``model/`` computes from the Danburite-RXB design plan and the interface
datasheet. Each case is a folder ``tests/cases/NAME/``, written by
``python3 model/make_cases.py`` with fixed seeds, so that a second run
reproduces every file. ``python3 model/test_model.py`` checks the model
itself and compares two regenerated cases against the committed files.

1.1 Files
---------

Every file except ``case.txt`` is read with ``$readmemh``, one hexadecimal
value a line. The files of a case are listed below.

============== ====== =========================================================
File           Digits Content of a line
============== ====== =========================================================
``adc.hex``    60     one ADC word from timebase word 0: bits 239:120 hold the
                      ten Q values and 119:0 the ten I values, sample k in
                      bits 12k+11:12k, each a 12-bit signed raw value
``gain.hex``   4      G[code] for codes 0 to 63, round(1024 x 10^(1.5 (code -
                      32) / 20)), limited to FFFF (codes 57 to 63)
``host.hex``   17     bits 67:36 the earliest timebase word at which the word
                      may be offered, bit 32 ``host_in_last``, 31:0 the data
``expect.hex`` 17     bits 67:36 the compare mask (1 = compared), bit 32
                      ``host_out_last`` (always compared), 31:0 the data
``case.hex``   8      line 0 ADC words, 1 host words, 2 expected words, 3 the
                      timebase word by which every expected word has arrived,
                      4 the number of receptions
``case.txt``          the generator's note, the case summary, ``LANES`` and
                      the status of each reception
============== ====== =========================================================

The testbench drives adc = sat6((raw x G[agc_gain] + 512) >>> 10) from the
current ``agc_gain`` at each ``clk_adc`` edge, and zeros after the last word.
In cases with manual gain the raw values already lie in -32..31 and the gain
code is 32, where G is 1024, so the bus carries the raw values unchanged.

1.2 Exactness
-------------

Report word 9 is never compared. Word 8 bits 15:0 are not compared where
carrier tracking is on. In receptions with automatic gain, with more than one
acquisition attempt, or with status 0x01, only the report header and word 1
are compared, together with every frame word. All other words are exact.

The model is run once at nominal figures and again over the figures that the
specification leaves to the RTL: the first despread symbol (and a retry) at
symbols S + 13 to S + 29, S being the last accumulated symbol, and, with
automatic gain, a new gain code from 3 to 20 words after its window ends.
The nominal figures are S + 21 and 7 words. A word that changes across these
runs is masked, and a status or frame that changes stops the generator, so
every compared field holds for any RTL latency in these ranges.

Starts are offered 1,000 words after the last sample that the previous
reception uses (3,000 words more after a 1,026-word report), and each start
word W0 lies 300 words after its offer. The configuration of a reception is
written 150 words before its start, or during the previous reception in
``workload``.

1.3 Cases
---------

The cases are generated at ``LANES`` = 32, which sets the STS lag numbering
of report word 7. They are listed below with their ADC words and the status
of each reception.

============= ========= ================= =============================================
Case          ADC words Status            Content
============= ========= ================= =============================================
``basic``     11,664    00                one packet with STS and a 20-byte PSDU, three
                                          paths, DC offset (replayed by the resets,
                                          resetall, backpressure and phase runs)
``nosts``     10,739    00                one packet without STS, the first path from
                                          the CIR, a weaker first path
``workload``  52,416    00 00 00 00       four packets with STS and PSDUs of 12, 30,
                                          45 and 20 bytes, different keys and
                                          counters, reads of ``SCRAMBLER`` and
                                          ``TIMEBASE``
``bankmap``   52,869    02 02 02 02 02    whole CIR after accumulations of 1, 2, 5,
                                          64 and 16 symbols starting with bin 0 in
                                          lanes 0, 6, 2, 8 and 4, CIR shifts 0 to 5
``carrier``   66,539    00 00 00 00 01    carrier offsets of 0, +20 and -40 ppm with
                                          the matching ``FREQUENCY`` word, a residual
                                          of 64 steps over 64 symbols, and one of
                                          516 steps that cancels the preamble sum
``agc``       33,213    00 00             automatic gain: 45 symbols of noise before
                                          a strong packet, and a burst 28 dB over
                                          the noise before a packet 12 dB over it
``fullscale`` 109,315   02                1,024 symbols of -32 and +31 in every bin,
                                          whole CIR at CIR shift 7
``errors``    66,572    02 03 04 05 00    wrong SFD pattern, wrong STS key, two PHR
                                          bit errors, five and four RS symbol errors
``drift``     49,398    00                a peer at +10 ppm with timing tracking, a
                                          300-byte PSDU, accumulation cut from 64 to
                                          49 symbols
``tracking``  16,659    00                carrier and timing tracking of a peer at
                                          +2,500 steps from a ``FREQUENCY`` word of
                                          2,350 (loop step 15), a 40-block STS and an
                                          SFD pattern that ends in a zero chip
``marginal``  10,361    00                a 16-byte PSDU on one weak path with four
                                          RS symbol errors, so that one more error
                                          from the Viterbi decoder fails the block
============= ========= ================= =============================================

Because a symbol is 1,016 samples, bin 0 of an accumulation's first symbol
can only lie in an even lane, (6s) mod 10, so ``bankmap`` covers the five
rotations that exist.

1.4 Signals used by the cases
-----------------------------

The preamble code is a perfect ternary sequence of length 127 and weight 64,
with every off-peak periodic autocorrelation value zero. Chip j is given
below from j = 0.

.. code-block:: text

   +000000+00000++0000-0-000-+-+00-000+0--00--+0+0+00--++-0+0000+-+
   000+00+00--0--0-0+-0-+++0-+000++0+00-0--+0++-00++00-0+0+0-++-++

Its non-zero chips lie where the trace of alpha^j is 1 in GF(2^7) built on
x^7 + x + 1, and its signs are constant on each cyclotomic coset of 2. The
SFD pattern is 0, +1, -1, 0, -1, +1, 0, -1, which cannot match while
preamble symbols are still being despread because its first chip is 0.
Pulses are one sample wide, and each packet reaches the receiver over one to
three paths at integer delays.

1.5 Testbench runs
------------------

The testbench plays the cases in twelve runs, which ``design.json`` lists by
their plusargs. Every run compares each ``host_out`` word with the expected
stream under the masks of section 1.2, checks the handshake of both streams
and that ``scan_out`` stays 0, and passes only when no word was wrong, late,
missing or extra. A watchdog ends a run that stalls. A play that follows
another without a core reset is relaxed, as the DC estimate runs on: it
compares the report header, word 1 and the whole frame. The runs are listed
below.

======================== ==================== ==================================
Run                      Cases                Content
======================== ==================== ==================================
``workload``             ``workload``         four receptions from power-up, and
                                              the sample rate figure
``bankmap``,             their own            the case from power-up
``carrier``, ``errors``
``fullscale``            ``fullscale``        the case from power-up, with its
                                              symbol count of 1,024 written as
                                              2,047, which the design clamps
``agc``                  ``agc``              the case, the gain code bounds and
                                              a reception without a signal
``nosts``                ``nosts``,           ``nosts``, its replay with a first
                         ``marginal``         path threshold of 0, then
                                              ``marginal`` after a core reset
``drift``                ``drift``,           ``drift``, then ``tracking`` after
                         ``tracking``         a core reset
``resets``               ``basic``            each reset alone and the stop
                                              packet at chosen points
``resetall +seed=7``     ``basic``            all resets together, the register
                                              walk and malformed packets
``backpressure +seed=3`` ``basic``            a host that stalls at random,
                                              writes and starts during
                                              receptions and reports
``phase``                ``basic``            report word 9 and the pin-to-bin
                                              latency for both clock orders
======================== ==================== ==================================

The ``resets`` run applies ``rst_core_n`` during a frame with a word waiting
on ``host_out`` (the frame must end with the 0xEE word) and inside a write
packet, ``rst_mac_n`` during a report and inside a write of the STS key,
``rst_adc_n`` during accumulation and during the PSDU (status 0x06), and a
stop packet during the PSDU (status 0x09). After each, reads show which
registers kept their values, and a replay shows that the design serves the
next reception.

In the ``backpressure`` run ``host_out_ready`` is high in half the cycles at
random, and ``host_in`` has random gaps. Writes during a reception must act
only at the next start, which also takes its SFD pattern with every zero chip
written as code 10. The host then holds a frame across the next PSDU (status
0x07), and holds a report after its fourth word while the next start arrives,
which must wait until the CIR window is taken. A start during accumulation
must be ignored (status 0x0B, no frame), and the run ends with a PSDU limit
one byte below the PSDU length (status 0x0C, no frame).

1.6 Gain code bounds
--------------------

The ``agc`` case compares no gain code with the model (section 1.2), so the
``agc`` run checks the code of report word 3 against bounds that the case's
samples fix: 5 to 15 in the first reception and 12 to 21 in the second. A
code outside these would leave the preamble's window energy beyond four
times a ``GAIN_WINDOW`` bound at the end of accumulation, and the loop would
have stepped again.

The run then applies a core reset, which also clears the DC estimate, and
starts a reception of its own without a signal: automatic gain with a step
up of 40 codes, six settling symbols, one symbol in one attempt, and timing
tracking at a ``FREQUENCY`` word of 1. Every window steps the code up, so the
report must carry status 0x01 and, in word 3, gain code 63 and one symbol,
and ``agc_gain`` must be 63 afterwards.

1.7 Register walk after reset
-----------------------------

The ``resetall`` run first asserts all three resets at three random points of
a reception and at each of the twelve ``clk_mac`` cycles after a read. A core
reset follows, after which every address from 0x00 to 0x3F is read and must
give its reset value, unused addresses and bits reading zero. Seven writes of
the whole map follow, each read back in full: all ones, all zeros,
0x55555555, 0xAAAAAAAA, a walking one and a walking zero that put a
different bit in each register, and random values.

The run ends with packets that must be discarded whole: a packet of type
0x05 whose words read as a write, a read and a start of three words, a start
of one word, and a write of 66 words. Reads of 0x00 to 0x1F then show that
nothing was written and no packet was answered, and reads of 0x41, 0x8C and
0xFFFF return zero.

1.8 Clock phase and latency
---------------------------

The ``phase`` run starts with ``clk_adc`` rising 0.3 ns before ``clk_core``.
Report word 9 less the testbench's ``clk_core`` count at the capture of W0
must be 6 in three receptions: from power-up, after ``rst_adc_n`` in the
accumulation with ``clk_adc`` moved to 0.3 ns after the ``clk_core`` edge,
and after ``rst_adc_n`` in the correlation with it moved back before the
edge. The second reset stops the correlator in the middle of a pass.

The run then writes ``ADC_PHASE`` = 1, which a start word already passed
loads (status 0x08), and applies ``rst_adc_n`` twice, with ``clk_adc`` first
0.3 ns before and then 0.3 ns after the ``clk_core`` edge. Each is followed by
a reception of the testbench's own, stopped at word 400. The pin-to-bin
latency that report word 9 gives (interface datasheet, section 6) must be 12
``clk_core`` edges after the first reset and 11 after the second, and 10.5 to
11.5 ``clk_core`` periods in time after both.

2 Coverage
==========

Line and branch coverage is measured over the twelve runs by the sign-off
command, run from the repository's root:

.. code-block:: text

   signoff run signoff/danburite_rxb.toml --only coverage -j 4

The testbench is built in Verilator with line coverage. A module counts once
over all its instances, and function bodies and code that parameters switch
off are left out (32 points). Both arms of each if and ?: and each case item
are branches. The bar is 90% of each. The run of 2026-12-23 gave the figures
below.

============ ======= ===== ========
Measure      Covered Total Coverage
============ ======= ===== ========
Lines        3,348   3,404 98.4%
Branches     1,288   1,332 96.7%
============ ======= ===== ========

2.1 Branches not reached
------------------------

The branches that no run reaches are listed below by unit, with the reason.
The lines that no run reaches lie inside them.

====================== ============= ==========================================
Unit                   Lines         Reason
====================== ============= ==========================================
``accumulator``        98, 100       the sequencer clamps the symbol count to
                                     1..1,024 before the accumulator sees it
``sequencer``          930           an STS peak magnitude of 2^16 needs both
                                     halves of the peak lag at -32,768
``decoder_north``      241           the PHR check answers in the first cycle
                                     of its state
``decoder_north``,     251, 329      no case has a PSDU length of zero
``report_builder``
``decoder_sfd_detect`` 131           the decision count saturates at 511, and
                                     the SFD time-out ends the search within
                                     255 symbols
``decoder_south``,     281, 283,     a late timing step needs a peer whose
``timing_tracker``     132           clock runs slow, and the ``drift`` and
                                     ``tracking`` peers both run fast
``decoder_south``      279, 280      no early timing step of the cases falls
                                     on sample position 0
``decoder_south``      298, 299      an offset beyond 127 samples needs far
                                     more drift than any case has
``derotator``          91            the carrier loops of the cases never
                                     queue a change in the cycle in which an
                                     earlier change leaves a partly full queue
``gf64_inverse``       14, 19, 30,   the inverses of 1, 6, 17, 19, 22, 26, 36,
                       32, 35, 39,   48, 49 and 53, values that the RS key
                       49, 61, 62,   solver's discrepancies never take in the
                       66            cases
``ingress_fifo``       241           a relock finds a newer word in its first
                                     cycle
``leading_edge``       140           a lag peak above 33 needs ``LANES`` above
                                     33
``leading_edge``       322           no case has its STS peak at lag 0
``leading_edge``       349           no case has a preamble peak at or below
                                     the first path threshold
``leading_edge``       358           a quotient of 256 or more needs b <= T,
                                     which the rule before the divide takes
``reset_sync``         26            the functional runs hold ``test_mode``
                                     at 0
``rs_decoder``         231           the five-error block of ``errors`` fails
                                     in the root search, not in the key solver
``rs_decoder``         264           no block arrives while the previous one
                                     is still being decoded
``rs_error_search``    164           the locator has degree four at most, so
                                     no block has more than seven roots
``rs_error_search``    167           no case's error locator has a zero
                                     derivative at a root
several state          294, 502,     the default arm of a state case, which no
machines               197, 249,     transition reaches (``decoder_sfd_detect``,
                       159, 200,     ``decoder_south``, ``ingress_fifo``,
                       573, 141      ``rs_error_search``, ``rs_key_solver``,
                                     ``sequencer``, ``timing_tracker``)
====================== ============= ==========================================

Coverage says only that a branch was taken, not that a run would fail
without it. Two places are known where none would. The ``phase`` run takes
the correlator's clears at the end of a reception, but gives the same
``host_out`` stream with those clears removed. The ``fullscale`` run takes the
sequencer's clamp of the symbol count, but passes without it, because the
accumulator's own clamp then acts. It fails only when both clamps are
removed.

3 Mutants
=========

The sign-off command plants faults in the RTL and runs the twelve runs on
each, in its ``mutants`` check. The whole sign-off run of 2026-12-23 at
``LANES`` = 32 (``signoff run signoff/danburite_rxb.toml``, before the
testbench checks of sections 1.5 to 1.7 were added) met both bars. Five
mutants survived, and each is listed below with the reason and the test
that would catch it.

============================ ============================================ ==========================================
Mutant                       Why no run catches it                        Better test
============================ ============================================ ==========================================
``decoder_divider.sv:38``,   the divider is cleared only between          a PHR whose division leaves bit 3 of the
remainder bit 3 held at 0    divisions whose remainder bit 3 is already   remainder set when the next clear comes
on clear                     0 in every case
``demodulator.sv:120``,      the position decision of every case is the   a data symbol whose two magnitudes differ
``magnitude_1`` bit 1 at 0   same with bit 1 of the larger magnitude      by less than 4, at a low SNR
                             cleared
``sequencer.sv:323``,        the drift step is taken in the same cycle    a drift case whose step falls in the
``drift_busy`` stuck at 1    whichever arm runs, as far as the cases      cycle after a symbol boundary, from the
                             reach; not proved equivalent                 model
``decoder_south.sv:366``,    the base symbol is always ready before it    a start of the data decoding in the cycle
``base_ready`` stuck at 1    is used in the cases                         that the base symbol is written
``despreader.sv:272``,       the register is written before it is first   a reset in the cycle between its write
``result_half`` not reset    read in every run                            and its first read (``resetall``)
============================ ============================================ ==========================================

None of these better tests is written yet. The mutants check runs in
continuous integration on every change.
