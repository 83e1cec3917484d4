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

The cases are generated at ``LANES`` = 64, which sets the STS lag numbering
of report word 7. They are listed below with their ADC words and the status
of each reception.

============= ========= ================= =============================================
Case          ADC words Status            Content
============= ========= ================= =============================================
``basic``     10,039    00                one packet with STS and a 20-byte PSDU, three
                                          paths, DC offset (replayed by the reset,
                                          backpressure and phase runs)
``nosts``     9,114     00                one packet without STS, the first path from
                                          the CIR, a weaker first path
``workload``  45,915    00 00 00 00       four packets with STS and PSDUs of 12, 30,
                                          45 and 20 bytes, different keys and
                                          counters, reads of ``SCRAMBLER`` and
                                          ``TIMEBASE``
``bankmap``   44,741    02 02 02 02 02    whole CIR after accumulations of 1, 2, 5,
                                          64 and 16 symbols starting with bin 0 in
                                          lanes 0, 6, 2, 8 and 4, CIR shifts 0 to 5
``carrier``   58,409    00 00 00 00 01    carrier offsets of 0, +20 and -40 ppm with
                                          the matching ``FREQUENCY`` word, a residual
                                          of 64 steps over 64 symbols, and one of
                                          516 steps that cancels the preamble sum
``agc``       29,250    00 00             automatic gain: 45 symbols of noise before
                                          a strong packet, and a burst 28 dB over
                                          the noise before a packet 12 dB over it
``fullscale`` 107,690   02                1,024 symbols of -32 and +31 in every bin,
                                          whole CIR at CIR shift 7
``errors``    58,443    02 03 04 05 00    wrong SFD pattern, wrong STS key, two PHR
                                          bit errors, five and four RS symbol errors
``drift``     47,772    00                a peer at +10 ppm with timing tracking, a
                                          300-byte PSDU, accumulation cut from 64 to
                                          49 symbols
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
