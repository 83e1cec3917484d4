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
carrier tracking is on. In receptions with status 0x01 only the report header
and word 1 are compared, together with every frame word. All other words are
exact, except those that the latency runs below mask.

The first despread symbol and the first symbol of a retry are those of plan
8.2: S + ceil(1,016 / ``LANES``) + 4, S being the last accumulated symbol, so
S + 36 at ``LANES`` = 32. The model takes them one symbol later, at S +
ceil(1,016 / ``LANES``) + 5 (S + 37 at 32 lanes), and is run again at 4 and 8
symbols either side of that (S + 29, S + 33, S + 41 and S + 45 at 32 lanes), a
margin round the plan's figure. The one figure that the specification leaves
to the RTL is the word at which, with automatic gain, a new gain code reaches
the bus: the model takes 7 words after its window ends and is run again at 3,
12 and 20 words. A word that changes across these runs is masked, unless the
change lies only in bits that are already masked, and a status or frame that
changes stops the generator, so every compared field is the same at every
figure run.

The model counts the gain windows from W0 as the plan does (plan 4.5), and its
automatic gain steps on from the code that ``agc_gain`` holds, which is 32
after a core reset and the last code of the previous reception otherwise. The
register's manual code acts only in manual mode. With both rules the gain
codes of the automatic cases are exact, and their report words are compared
wherever the latency runs agree.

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
``fullscale`` 109,722   02                1,024 symbols of -32 and +31 in every bin
                                          after four settling symbols, whole CIR at
                                          CIR shift 7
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
                                          RS symbol errors at demodulator shift 1,
                                          so that one more error from the Viterbi
                                          decoder fails the block
``offset``    24,595    00 00             DC offsets of +4 and -3 LSB on I and Q,
                                          then of -3 and +5 after 4,000 idle words,
                                          weak first paths, four and two settling
                                          symbols, no STS
``gapstep``   9,710     00                timing tracking at a ``FREQUENCY`` word of
                                          831, whose first step falls on the add for
                                          the STS start after an SFD that ends in a
                                          zero chip, and an inverted second path
``gainstep``  11,075    00                automatic gain with a DC offset of +9 and
                                          -7 raw LSB ahead of the gain, one step
                                          from code 32 to 26 after the fast DC
                                          acquisition, a weak first path, no STS
``firstpath`` 45,485    00 00 00 00       two paths 6 samples apart (0.6 and 1.0 of
                                          12 LSB, noise 0.5 LSB), first path
                                          multiplier 0x40, the strong path at tap 3
                                          and the early one at tap 1013 of the
                                          symbol before, without and with STS, then
                                          the same with the strong path at tap 103
``peers``     61,051    00 00 00 00       peers at +20, -20, +40 and -40 ppm
                                          (``FREQUENCY`` 2,181, -2,181, 4,362 and
                                          -4,362) whose carrier and sample clock
                                          drift, band-limited pulses on one path of
                                          12 LSB, noise 1.5 LSB, timing tracking, a
                                          4-block STS and a 40-byte PSDU
============= ========= ================= =============================================

Because a symbol is 1,016 samples, bin 0 of an accumulation's first symbol
can only lie in an even lane, (6s) mod 10, so ``bankmap`` covers the five
rotations that exist.

The ``fullscale`` case settles for four symbols, because the DC estimate's
acquisition (plan 4.3) would otherwise correct a few of its words by one LSB
and keep some sums off the limits. The ``offset`` case places each first path
just over its threshold. A DC residual raises the noise floor and with it
the threshold, so the first path would then be missed. The drift register of
``gapstep`` first passes half a sample at the add for the STS start, symbol
s_sfd + 2, whatever the first despread symbol. That add waits for the SFD
decision, and the SFD's last chip, a 0, is decided within a few cycles of the
gap window's start, so the STS and the data must wait for the step. The
packet starts in symbol 6, after the middle of the accumulation, so its
pulses move one sample earlier late in the gap symbol. Data taken one sample
late meets the inverted second path and fails. The generator stops unless, at
every first path delay, no step comes before the SFD and one comes at that
add.

In ``firstpath`` the leading edge searches back from the peak at tap 3 and
wraps to tap 1013, so the first path lies 6 samples before tap 0 of the
peak's symbol. The generator stops unless every reception ends with status
0x00, word 4 holds the early path's tap and the peak's, and the time of words
2 and 3 lies within one sample of the early path's arrival at the STS start.
The model's times lie 0.98 and 0.59 samples ahead of that arrival at tap 3,
without and with STS, and 0.98 and 0.59 samples ahead at tap 103. Every
report word but word 9 is compared. On RTL that adds the wrapped tap to the
peak's symbol boundary, the first reception's time is 1,016 samples late and
the second reception ends with status 0x03. The case has no noise tap over
the threshold ahead of a peak near tap 0, and no first path more than 6 taps
ahead of its peak.

In ``peers`` the sample clock drifts with the carrier, because a case that
moves only the carrier passes at any offset. The accumulation keeps its 16
symbols at 20 ppm and is cut to 12 at 40 ppm (plan section 5). The SFD
starts 20 symbols after the nominal first despread symbol at 20 ppm and 24
at 40 ppm. The generator stops unless every reception ends with status 0x00,
and every report word but word 9 is compared, because the latency runs agree
on all of them. On RTL whose drift register starts from zero at the first
despread symbol and steps the offset only at a whole sample, every reception
ends with status 0x02. Carrier tracking is off, and the case has neither
multipath nor a peer between 20 and 40 ppm.

In ``gainstep`` the offset is added to the raw samples, so the ADC sees it
scaled by G[``agc_gain``], as a front end with its offset ahead of the gain
would give it. Window 0 holds noise and the offset and stays within the
bounds. The packet starts in window 1, whose energy steps the code down at
word W0 + 511, 128 words after the acquisition from W0 has ended, and the
offset at the ADC falls from 9 to about 3 LSB on I. The six settling symbols
end about 90 words after the step. With the acquisition started again at the
step (plan 4.3) the first path at tap 565 is found with a noise floor of 6.
With tracking alone the residual stays in every bin, the noise floor rises to
75 and the first path is taken at the peak, three taps late.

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
three paths at integer delays. A peer's clock offset moves each pulse to the
nearest sample. The pulses of ``peers`` are band-limited instead: each is
the main lobe of sinc(t/2), which is zero two samples out, placed at its
exact drifted time. The tails of the full sinc are left out, because they
would stand over the first path threshold for tens of taps ahead of the
pulse.

1.5 Testbench runs
------------------

The testbench plays the cases in twelve runs, which ``design.json`` lists by
their plusargs. Every run compares each ``host_out`` word with the expected
stream under the masks of section 1.2, checks the handshake of both streams
and that ``scan_out`` stays 0, and passes only when no word was wrong, late,
missing or extra. A watchdog ends a run that stalls. Because the DC estimate
is loaded at every start (plan 4.3), a play is exact after any earlier
reception. Only the ``nosts`` replay with a first path threshold of 0 is
relaxed: it compares the report header, word 1 and the whole frame. The runs
are listed below.

======================== ==================== ==================================
Run                      Cases                Content
======================== ==================== ==================================
``workload``             ``workload``         four receptions from power-up, the
                                              sample rate figure, and with the
                                              simulator's file list the enable
                                              duty and the idle check
``bankmap``              ``bankmap``          the case from power-up
``carrier``              ``carrier``,         ``carrier``, then ``errors`` and
                         ``errors``,          ``firstpath``, each after a core
                         ``firstpath``        reset
``fullscale``            ``fullscale``        the case from power-up, with its
                                              symbol count of 1,024 written as
                                              2,047, which the design clamps
``agc``                  ``agc``,             the case after a second core
                         ``gainstep``         reset, the gain code bounds,
                                              ``gainstep`` after a core reset
                                              and a reception without a signal
``nosts``                ``nosts``,           ``nosts``, its replay with a first
                         ``marginal``,        path threshold of 0 and staging
                         ``offset``           writes through it, then
                                              ``marginal`` and ``offset``, each
                                              after a core reset
``drift``                ``drift``,           ``drift``, then ``tracking``,
                         ``tracking``,        ``gapstep`` and ``peers``, each
                         ``gapstep``,         after a core reset
                         ``peers``
``resets``               ``basic``            each reset alone and the stop
                                              packet at chosen points, then each
                                              reset alone with every gate
                                              closed, then host words at every
                                              ``clk_mac`` edge around a fall of
                                              ``rst_core_n`` (section 1.18)
``resetall +seed=7``     ``basic``            all resets together, the register
                                              walk, malformed packets and staging
                                              writes in every phase
``backpressure +seed=3`` ``basic``            a host that stalls at random,
                                              writes and starts during
                                              receptions and reports
``phase``                ``basic``            report word 9 and the pin-to-bin
                                              latency for both clock orders,
                                              after resets, after stops and
                                              with ``rst_adc_n`` released in
                                              each cycle around a start
``phasestart``           ``basic``            ``ADC_PHASE`` changed by the
                                              reception's own start, after each
                                              reset (section 1.17)
======================== ==================== ==================================

A further run, ``latency``, measures the pin-to-bin latency from inside the
design and therefore runs only under the simulator (section 1.19).

The ``resets`` run applies ``rst_core_n`` during a frame with a word waiting
on ``host_out`` (the frame must end with the 0xEE word) and inside a write
packet, ``rst_mac_n`` during a report and inside a write of the STS key,
``rst_adc_n`` during accumulation and during the PSDU (status 0x06), and a
stop packet during the PSDU (status 0x09). After each, reads show which
registers kept their values, and a replay shows that the design serves the
next reception. Section 1.10 gives the resets that follow.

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

The ``agc`` run first applies a second core reset. The gain loop is clocked
behind the accumulator's gate, which stays closed until the first start, and
a simulator that starts every register at zero sees no falling edge of the
synchronized core reset at power-up, so ``agc_gain`` would keep that zero
instead of the reset code 32. After the second reset both receptions start
from code 32, and the model gives their gain codes, 14 in both. The run also
checks the code of report word 3 against bounds that the case's samples fix:
5 to 15 in the first reception and 12 to 21 in the second. A code outside
these would leave the preamble's window energy beyond four times a
``GAIN_WINDOW`` bound at the end of accumulation, and the loop would have
stepped again.

The ``gainstep`` case follows after a core reset, which also starts it from
code 32 (section 1.3). Its report words 2, 4 and 6 are compared, which hold
the first path time and tap and the noise floor.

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
latency that report word 9 gives (interface datasheet, section 6) must be 11
``clk_core`` edges after the first reset and 10 after the second. Eleven
edges after a capture up to one period before a ``clk_core`` edge take ten
to eleven periods, and the time must lie in that range after the first
reset. After the second, ``clk_adc`` lies in the half where the calibrated
value is 0, so only the edge count is checked there.

Between receptions the ingress core side stands still, and every start locks
it again. The run therefore also stops receptions of its own with a stop
packet and starts the next one without a reset, three times with
``ADC_PHASE`` = 0 after the first reception and three times with
``ADC_PHASE`` = 1 at the end. In each set ``clk_adc`` stays in its order for
the first restart, moves across the ``clk_core`` edge while the design is idle
before the second, and moves back before the third. The edge counts that
must follow are listed below. Where ``ADC_PHASE`` is the calibrated value for
the clock order, the time must also lie within ten to eleven periods.

============= ======================== ===== ========= ============
``ADC_PHASE`` ``clk_adc`` against edge Edges Time (ns) Time checked
============= ======================== ===== ========= ============
0             0.3 ns before            11    100.460   no
0             0.3 ns after             11    109.876   yes
1             0.3 ns after             10    99.860    no
1             0.3 ns before            11    100.460   yes
============= ======================== ===== ========= ============

The run ends with ``rst_adc_n`` released around a start (design review, case
G2). With ``ADC_PHASE`` = 1 the testbench asserts the reset, sends a start
packet for W0 = 300 on the new timebase while the ADC side is held, and
releases the reset at one ``clk_adc`` edge from twelve cycles before to eight
cycles after the cycle in which the packet's last word moves. Each release
is made once with ``clk_adc`` before the ``clk_core`` edge and once after it,
42 receptions in all, each stopped at word 400. The new lock of the ingress
FIFO then falls from ten ``clk_core`` cycles before the start in the core to
twelve after it, every cycle from eight before to five after included (seen
once with a probe bound into a scratch build). A start taken before the lock
has no valid timebase, so it must not be judged late, and it must wait for
the lock before it looks for W0. Every reception must end with status 0x09
and keep the latency of its clock order, 11 edges before the edge, within
ten to eleven periods, and 10 after it.

1.9 Configuration writes in every phase
---------------------------------------

A start copies every staging register into every working copy in one cycle
(interface datasheet, section 8), so a reception must never mix two
configurations (design review, case R18). In the ``resetall`` run a write
packet of one random word is offered whenever the host queue holds fewer than
four words, from the start packet of a ``basic`` play until 500 words after
its frame, stepping through addresses 0x00 to 0x1F. The reception must still
be exact. The replay that follows writes the case's configuration while every
gate is closed and must be exact as well. The writes committed in each
sequencer phase of that reception are listed below.

==================== ====== ======
Phase                Cycles Writes
==================== ====== ======
setup                2      0
wait                 286    54
accumulate           1,855  357
correlate            3,277  630
first path           163    31
SFD search           2,320  446
found                6      2
STS                  490    94
STS end              10     2
STS first path       38     7
STS divide           31     6
data                 3,053  587
report               47     9
==================== ====== ======

The two-cycle setup is the copy itself, and no write can land in it, since a
write packet of two words that follows the start packet commits at least five
cycles after it. The ``nosts`` run sends the same writes through its replay
with a first path threshold of 0, which adds the divide that only a reception
without an STS has.

1.10 Resets with every gate closed
----------------------------------

Every crossing end on the ``clk_core`` side must stay clocked, or a reset of
the other domain would miss it while its gate is closed (design review, case
R17). At the end of the ``resets`` run a ``basic`` play leaves the outbound
pointers away from zero. Then ``rst_core_n``, ``rst_mac_n`` and ``rst_adc_n``
are each applied alone, 300 words after the design went idle. Each is
followed by a read of ``SCRAMBLER`` and a reception of the testbench's own,
stopped at word 100 of it (status 0x09). No other word may arrive.

1.11 DC offsets and idle time
-----------------------------

The DC estimate must settle at every start, after a core reset and after the
ingress stood still between receptions (design review, case R20). The
``nosts`` run plays the ``offset`` case after a core reset. Its first
reception starts with the estimate cleared and an offset of +4 and -3 LSB,
and its second follows 4,000 idle words later with an offset of -3 and +5
LSB. Both must be exact, their weak first paths included. An estimate that
only tracks, from zero after the reset and from its old value after the idle
time, finds the first reception's first path three taps late and the
second's four taps late.

The estimate must also settle again after every gain step until the gain is
frozen, because an offset ahead of the gain moves with the code (design
review, case G3). The ``agc`` run plays the ``gainstep`` case for this
(section 1.3), whose only step comes after the acquisition from W0 has ended.

1.12 Enable duty
----------------

The regional enables are not ports, and the sign-off bench must not reach
inside the design, so ``tb/enable_duty_monitor.sv`` is bound into
``danburite_rxb`` only by the simulator's file list, ``tb/bench.f``
(tools/README.rst names the simulator). In the ``workload`` run it counts the
``clk_core`` cycles in which each enable is high, from the first host word to
the last expected word, and prints the shares as ``FIGURE duty_<enable>``. In
the idle time that follows every enable must be low, or the run fails. The
shares of the ``workload`` run with the RTL of 2026-12-23 are listed below.

============================ =====
Enable                       Duty
============================ =====
``enable_accumulator``       0.950
``enable_correlator_north``  0.288
``enable_correlator_south``  0.288
``enable_sts``               0.038
``enable_leading_edge``      0.018
``enable_decoder_north``     0.519
``enable_decoder_south``     0.519
``enable_configuration``     0.003
``enable_report``            0.006
============================ =====

1.13 Run time
-------------

The twelve runs were timed by the sign-off command, run from the repository's
root:

.. code-block:: text

   signoff run signoff/danburite_rxb.toml -j 4 --only design,bench --out build/signoff/bench

Each run's wall and CPU time below comes from its log. Four runs share the
machine at a time, and the sum of the CPU times is what the sign-off reports
as its RTL simulation time, against a bar of 40 s.

================================ ======== =======
Run                              Wall (s) CPU (s)
================================ ======== =======
``+test=workload``               1.86     1.86
``+test=bankmap``                1.49     1.49
``+test=fullscale``              2.29     2.29
``+test=nosts``                  2.08     2.08
``+test=carrier``                1.75     1.75
``+test=errors``                 1.38     1.38
``+test=agc``                    0.91     0.91
``+test=drift``                  1.72     1.72
``+test=resets``                 2.60     2.60
``+test=resetall +seed=7``       1.40     1.40
``+test=backpressure +seed=3``   2.15     2.15
``+test=phase``                  1.18     1.18
Total                            20.82    20.81
================================ ======== =======

All twelve runs passed. The load average was 7.8 when the run started, from
other work on the machine. The ``gainstep`` play takes ``agc`` from 401 to
523 us of simulated time, and the 42 receptions around a start take
``phase`` from 495 to 764 us. The total stays well under the bar, so no run
had to be shortened.

The runs of release 1.7 (``phasestart``, and ``errors``, ``firstpath``,
``peers`` and the host words around ``rst_core_n`` joined to ``carrier``,
``drift`` and ``resets``) were timed by the sign-off command:

.. code-block:: text

   signoff run signoff/danburite_rxb.toml -j 4 --only lock,design,bench,mutants --out build/signoff/mutants

All twelve runs passed, in 24.27 s of simulation in all (figure
``rtl_simulation_s``, bar 40 s).

1.14 Write-only STS key (release 1.2)
-------------------------------------

Release 1.2 makes STS_KEY0 to STS_KEY3 write-only (interface section 8). The
testbench in tb/ is held unchanged, so the change's bench is a patch,
eco/tb.patch, that ``make eco`` applies to a copy under build/eco/src
together with the RTL patch. The patched bench differs as follows.

* Every register read expects 00000000 at 0x18 to 0x1B and the written value
  elsewhere. The staging model still holds the written key, and reads of the
  timebase compare only the packet header.
* The ``resetall`` run ends with a new step: after a core reset, which clears
  the key, the last case's map (0x00 to 0x1F) is written in one packet, all
  32 addresses and the timebase are read back (the key as zero, the rest as
  written), and a reception follows that sends no writes of its own, so its
  STS passes only with the key of that packet. Flipping one key bit in a
  scratch copy of the bench made that reception end with status 0x03 (STS
  mismatch) and no frame.
* In the ``resets`` run, the write packet cut by a core reset now starts at
  STS_KEY3, so that a wrongly accepted second word would land in
  STS_COUNTER0, where a read shows it. The write cut by a MAC reset is no
  longer checked by reading the key back; its replay sends no writes, and
  its STS check runs on the key that the cut packet left.

Through the sign-off command's bench check, the patched bench passed all
twelve runs on the patched RTL (12.9 s of simulation for the twelve) and
failed ``resetall`` alone on release 1.0's RTL, with 32 mismatches: 24 in
the register sweep, 4 in the discarded-packet reads and 4 in the new step,
which read the case's key back. The change's sign-off configuration plants
release 1.0's read port in the patched copy as a fault, which the bench must
catch.

The key is no longer observable by a read, so a fault in a key register is
caught only by an STS reception, and every case uses the same key. The
register sweep's writes to the key go unchecked, and in the ``resets`` run a
stray write to STS_KEY3 cannot be seen.

1.15 Offset-binary ADC samples (release 1.4)
--------------------------------------------

Release 1.4's ADC change takes the ADC's samples in offset binary
(interface section 1.1). Its bench is the patch adc/tb.patch, which ``make
adc`` applies after eco/tb.patch to a copy under build/adc/src. The patched
bench inverts bit 5 of every sample that it drives on ``adc_i`` and
``adc_q``, idle and reset values included, so a zero sample is 100000 at
the pins. Its cases, checks and expectations are those of release 1.2's
bench.

The bench patch was written and run apart from the RTL patch. On the
patched RTL, ``bankmap`` with the ``basic`` and ``gainstep`` cases,
``fullscale``, ``agc`` and ``resetall`` (seed 7) passed in the simulator.
On the RTL without the ADC patch they failed with 20, 5, 1,018, 8 and 121
failures. The change's sign-off configuration plants that RTL as a fault,
which the bench must catch, and its bench check runs all twelve runs on
the patched RTL and its gate-level check on the changed netlist.

Two weaknesses were found by probing scratch copies of the bench. A bench
that kept 000000 while reset is asserted and before the first word passed
all five runs above, so the level during reset is not checked. A bench that
kept 000000 for every idle word was caught only by ``agc``, whose reception
with no signal then ended with gain code 0 instead of 63.

1.16 SRAM port clocks (release 1.5)
-----------------------------------

Release 1.5 gates each SRAM port's clock by the port's select, with a
trailing edge and an open gate through reset (plan 18.1). The locked
testbench runs unchanged on it, and its twelve runs pass. The testbench
cannot see a row that a stopped read clock holds open, because the SRAM
model returns the right data there, so tests/sram_ports checks the two
wrappers by themselves (``make sram-port-check``). A harness drives each
wrapper through reset synchronizer, gates and the project's SRAM models with
write and read bursts of 1 to 32 words and gaps of 0 to 10 cycles,
read-modify-write bursts that write each word back five cycles after the
read, write-then-read of one address after 0 to 3 idle cycles, and the
core reset asserted at six phases in four places of a burst. It applies the
macro's wordline condition (``!clk & cs``) to the model's registered
selects, and fails on a row held open while its port was not selected, on a
write into a row that port 1 holds open, on a read that differs from a
reference copy, and on a port left selected after reset. On the RTL it
checks 574 reads and 25 resets of each wrapper with no fault.

``make sram-port-check-faults`` runs the same harness on two copies of the
RTL whose read or write port lacks its trailing edge. Both fail with the
harness's own fault messages, the read variant with port 0 writes into a
held row and the write variant with reads of X, which is what the review
showed (review P1). Shift mode, with every port gate held open by
``scan_en``, is not exercised, and the harness has no delays, so a clock
pulse cut short by a reset assertion (review P7) cannot show there.

1.17 ADC_PHASE loaded by a reception's start
--------------------------------------------

A start copies every staging register into the working ones, ``ADC_PHASE``
included, and the reception runs with that copy (interface datasheet,
sections 3 and 8). The ingress FIFO must keep its lock through the copy. The
``phasestart`` run places ``clk_adc`` 1.3, 2.13, 2.97 and 3.8 ns before
``clk_core`` in four tries, the half period in which 1 is the calibrated
value. Each try holds all three resets low for six ``clk_mac`` cycles, places
``clk_adc`` meanwhile, and releases ``rst_core_n`` first, ``rst_adc_n`` 35 ns
later and ``rst_mac_n`` 70 ns after that, so the FIFO locks with the working
``ADC_PHASE`` at its reset value of 0. A ``basic`` play follows with
``ADC_PHASE`` = 1 in the case's write packet from address 0x00, which its own
start loads. After ``rst_adc_n`` alone, which locks the FIFO with 1 working,
a short reception of the testbench's own (stopped at W0 + 100) serves as the
reference. After ``rst_core_n`` alone, which returns the working value to 0,
the case is played again with 1 in its write packet. The first try also plays
the case once more with 1 already working.

A fifth try places ``clk_adc`` 2.5 ns after the ``clk_core`` edge. There the
direct and the early write pointer copies reach the core side one edge apart,
so a start that changes ``ADC_PHASE`` moves the read from one copy to the
other. The try plays the case with 0 loaded while 1 is working and with 1
loaded while 0 is working, each followed by a reference reception after a
lock made with the new value.

Every play must be exact, status 0x00 and the frame included. Report word 9
less the testbench's ``clk_core`` count at the W0 capture must equal that of
the try's reference. On the mended RTL that difference is 6 in the first four
tries, and 6 with ``ADC_PHASE`` 0 and 5 with 1 in the fifth. The run makes 11
plays of the case and 6 short receptions. Its outcomes on the RTL and on
scratch copies with a fault planted are listed below.

======================================== ==========================================
RTL                                      Outcome
======================================== ==========================================
release 1.6                              the first play's report header is
                                         8106001A (status 0x06) with no frame, and
                                         the run stops at the missing frame
mended RTL                               passes, 2.1 s in the simulator
mended RTL, a change of ``ADC_PHASE``    the four early tries pass, and the fifth
never seen by the ingress FIFO           ends with status 0x06
mended RTL, each word one edge later     all 11 plays fail on report word 9 (7 for
from a start that changes ``ADC_PHASE``  6 in the early half), every one of them
until the next lock                      otherwise exact
======================================== ==========================================

The last fault passes a comparison with a second play that loads the same
value without a new lock, which is why the reference follows ``rst_adc_n``.

The run plays ``basic`` only, at ``LANES`` = 32, because the cases are
generated at that lane count. Every start in it lies about 340 words ahead of
its W0, so a change of ``ADC_PHASE`` that repeats or skips a word just ahead
of W0 is not reached. The simulator has no metastability, so a placement near
either copy's jump point resolves alike from one lock to the next.

1.18 Host words around a core reset
-----------------------------------

The inbound FIFO is held by ``rst_mac_n`` alone, so ``host_in_ready`` may stay
1 while ``rst_core_n`` is low, and every word that moves then must be acted on
after the reset (interface datasheet, sections 2 and 7). The host words
around a core reset (``+test=resethost`` alone, and the end of the ``resets``
run in the sign-off's list) check this with ``host_in_valid`` held at 1. Each try offers three one-word
reads (0x02000000 and an address, ``host_in_last`` 1), an anchor word, then
reads, a start packet for W0 = 300, more reads and a stop packet.
``rst_core_n`` falls a set time after the ``clk_mac`` edge at which the anchor
moves and stays low for four ``clk_mac`` cycles. The reads go to addresses
from 0x100 up, which read as zero, so each answer names its read. The tries
are listed below.

===== ============================== ======================== ==============================
Tries Anchor                         Fall after its edge (ns) Outcome required
===== ============================== ======================== ==============================
8     a read, with 0 to 2 reads      0.5, 3, 7, 11, 15, 19,   each read after the anchor
      before the start               23, 25.9                 answered once, and the start's
                                                              report (status 0x09) sent
3     middle word of a three-word    3, 13, 25.9              ``STS_MINIMUM`` and
      write, the host pausing before                          ``SCRAMBLER`` at their reset
      it and 40 words after its                               values
      header
2     the same write, its header     3, 25.9                  both at their reset values,
      right behind the reads                                  or both as written
===== ============================== ======================== ==============================

In every try a read before the anchor may be lost to the reset but is never
answered twice, and no read data may arrive for an address that no read
asked for. The write's middle word reads as a ``SCRAMBLER`` write header and
its last word as a read header, so either taken as a packet of its own shows
in the read-backs or as an unasked read. The fall at 25.9 ns lies 0.14 ns
before the next ``clk_mac`` edge, where a synchronizer stage would resolve
late. The outcomes on the RTL and on scratch copies are listed below.

======================================== ==========================================
RTL or bench                             Outcome
======================================== ==========================================
release 1.6                              the read that moves at the first edge
                                         after the fall is never answered, and the
                                         start's report never comes
mended host link                         passes, 0.7 s in the simulator; both
                                         writes of the last two tries are taken
                                         whole
mended host link without the parser's    the three tries with a begun write fail,
drop of a cut packet's later words       ``SCRAMBLER`` written by the middle word
testbench that also sends the write's    every write try fails on the answered
last word as a packet of its own         read, and the run on read data that no
                                         read asked for
======================================== ==========================================

A write whose header the host sent just before the fall is taken whole when
the header still waits in the inbound FIFO at the reset. With a pause of 10
words after a header that followed three reads, the mended RTL took the
packet whole, so a host cannot tell from its own words alone whether a packet
open at the reset is discarded.

The simulation cannot show a synchronizer stage that resolves late, so the
third edge of the release's fault does not appear. The run does not fill the
inbound FIFO during the reset (13 words a try at most), does not apply
``rst_mac_n`` with ``rst_core_n``, and sends no start packet whose header
moves before the fall.

1.19 Pin-to-bin latency
-----------------------

The bank write that ends the pin-to-bin latency lies inside the design, so
``make latency`` (``tests/latency/latency.mk``) runs the testbench under the
simulator with ``tests/latency/bin_write_monitor.sv`` bound into
``danburite_rxb``, from the file list ``tests/latency/latency.f``. The monitor
takes the first write of bank 0 at address 0 after the W0 capture, at the
``clk_core`` edge on which the SRAM's input register takes it. The run writes
``ACQUISITION`` as 0x01000004 (one attempt, no settling symbols, four
symbols), so that this write is bin 0 of the first symbol, which holds W0's
sample 0 (plan, section 5).

The run places ``clk_adc`` at six points, three before the ``clk_core`` edge
with ``ADC_PHASE`` = 1 and three after it with ``ADC_PHASE`` = 0, the
calibrated values. At each it loads ``ADC_PHASE`` with a start whose word has
passed, locks the ingress FIFO by ``rst_adc_n``, and makes three receptions of
its own, each stopped at W0 + 100: one after that lock, one restarted after
the stop without a reset, and one after a second ``rst_adc_n``. The three
latencies must agree to within 1 ps and must not exceed eleven ``clk_core``
periods (110.176 ns), and report word 9 plus five must give the edge at which
the monitor saw the write. Each placement prints one line,
``FIGURE pin_to_bin_ns_<order>_<distance>_phase_<value>``, with the latency
of its first reception. The target fails on any of these checks, or when
fewer than six lines are printed. It takes under a second in the simulator.

The figures on the release RTL and on the mended RTL are listed below.

================================ =================== ===================
``clk_adc`` against the edge     Release 1.6 (ns)    Mended RTL (ns)
================================ =================== ===================
0.249 ns before, ``ADC_PHASE`` 1 110.425 (12 edges)  100.409 (11 edges)
2.500 ns before, ``ADC_PHASE`` 1 112.676 (12 edges)  102.660 (11 edges)
4.750 ns before, ``ADC_PHASE`` 1 114.926 (12 edges)  104.910 (11 edges)
0.300 ns after, ``ADC_PHASE`` 0  109.876 (11 edges)  109.876 (11 edges)
2.500 ns after, ``ADC_PHASE`` 0  107.676 (11 edges)  107.676 (11 edges)
4.750 ns after, ``ADC_PHASE`` 0  105.426 (11 edges)  105.426 (11 edges)
================================ =================== ===================

On the release RTL the three placements before the edge fail the bound. On
the mended RTL the latency is 100.160 ns plus the distance with ``clk_adc``
before the edge and 110.176 ns less the distance after it, so it lies
between ten and eleven ``clk_core`` periods at every placement.

Each check was seen to fail once. Without the monitor, as in a run from
``tb/bench.f`` alone or in Verilator, every reception fails with no write
seen. A scratch copy of the sequencer that adds one to report word 9 fails
the agreement with the monitor at every reception, and a scratch copy of the
ingress FIFO that locks one word later at every second ``rst_adc_n`` fails
the agreement between locks at every placement.

The run times bin 0 of bank 0 only, and the other banks are not timed. The
simulation has no delays, so each figure is the edge count times the period
plus the offset of the two clocks. Placements closer than
0.249 ns to either jump point, and ``ADC_PHASE`` values that are not the
calibrated ones, are not measured.

2 Coverage
==========

Line and branch coverage is measured over the twelve runs by the sign-off
command, run from the repository's root:

.. code-block:: text

   signoff run signoff/danburite_rxb.toml -j 4 --only design,bench,coverage --out build/signoff/coverage

The testbench is built in Verilator with line coverage. A module counts once
over all its instances, and function bodies and code that parameters switch
off are left out (32 points). Both arms of each if and ?: and each case item
are branches. The bar is 90% of each. The run with the testbench of this
revision gave the figures below.

============ ======= ===== ========
Measure      Covered Total Coverage
============ ======= ===== ========
Lines        3,400   3,456 98.4%
Branches     1,314   1,358 96.8%
============ ======= ===== ========

The 56 lines and 44 branches not reached are the same as in the run before
it, which counted 3,446 lines and 1,352 branches in all.

2.1 Branches not reached
------------------------

The branches that no run reaches are listed below by unit, with the reason.
The lines that no run reaches lie inside them.

====================== ============= ==========================================
Unit                   Lines         Reason
====================== ============= ==========================================
``accumulator``        98, 100       the sequencer clamps the symbol count to
                                     1..1,024 before the accumulator sees it
``sequencer``          998           an STS peak magnitude of 2^16 needs both
                                     halves of the peak lag at -32,768
``decoder_north``      241           the PHR check answers in the first cycle
                                     of its state
``decoder_north``,     251, 330      no case has a PSDU length of zero
``report_builder``
``decoder_sfd_detect`` 131           the decision count saturates at 511, and
                                     the SFD time-out ends the search within
                                     255 symbols
``decoder_south``,     281, 283,     a late timing step needs a peer whose
``timing_tracker``     132           clock runs slow, and the ``drift``,
                                     ``tracking`` and ``gapstep`` peers all
                                     run fast (the ``peers`` case, added
                                     later, has slow peers and was not
                                     counted)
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
``ingress_fifo``       257           a relock finds a newer word in its first
                                     cycle
``leading_edge``       164           a lag peak above 33 needs ``LANES`` above
                                     33
``leading_edge``       346           no case has its STS peak at lag 0
``leading_edge``       373           no case has a preamble peak at or below
                                     the first path threshold
``leading_edge``       382           a quotient of 256 or more needs b <= T,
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
machines               213, 265,     transition reaches (``decoder_sfd_detect``,
                       159, 200,     ``decoder_south``, ``ingress_fifo`` twice,
                       612, 141      ``rs_error_search``, ``rs_key_solver``,
                                     ``sequencer``, ``timing_tracker``)
====================== ============= ==========================================

2.2 Branches that no check needs
--------------------------------

Coverage says only that a branch was taken, not that a run would fail
without it. Two such places were known, and neither can be given a check
that fails without it, because each is redundant at the ports. Both stay
open.

The sequencer's clamp of the symbol count to 1..1,024, which ``fullscale``
takes, feeds only the accumulator's count, and the accumulator applies the
same clamp. With timing tracking the sequencer passes min(q, n), q being the
drift quotient and n the clamped count, and the accumulator's clamp of
min(q, n) equals its clamp of the unclamped min(q, n) for every q and every
written count from 0 to 2,047. No run can fail without the sequencer's clamp
unless the accumulator's goes too.

The correlator's clears at the end of a reception, which ``phase`` takes,
were removed in a scratch copy of the RTL (every ``reception_stop`` into the
correlator control and both write-back queues tied low). All twelve runs
still passed. A run of the testbench's own then applied ``rst_adc_n`` at 139
words spread over the whole correlation of ``basic`` (every 37th word from
2,250 to 5,520 and every 4th from 5,380 to 5,580), each followed by an
exact replay, and every one passed too. The correlator's gate closes with
the stop, and the next correlation start reloads the read pointer, the pass
and the queues before any tap is written, so a stale state never reaches a
bank word that the next reception reads.

3 Mutants
=========

The sign-off command plants faults in the RTL and runs the twelve runs on
each, in its ``mutants`` check. On the RTL of this release it was run as
follows:

.. code-block:: text

   signoff run signoff/danburite_rxb.toml -j 4 --only lock,design,bench,mutants --out build/signoff/mutants

The check passed both bars in 722 s. Its figures are listed below.

================= ======== ===== ====== ==========
Draw              Caught   Drawn Share  Bar
================= ======== ===== ====== ==========
All modules       28       30    93.3%  85%
Control logic     17       20    85.0%  70%
================= ======== ===== ====== ==========

The check proved four more mutants equivalent and drew others in their place
(``decoder_south.sv:417``, ``decoder_divider.sv:38``, ``leading_edge.sv:276``
and ``sequencer.sv:975``). The ``bankmap`` run caught 17 of the 45 caught
mutants, ``phase`` 14, ``drift`` 3, ``workload``, ``resets``, ``nosts`` and
``agc`` 2 each, and ``phasestart``, ``fullscale`` and ``resetall`` one each.
Five survived. They are listed below with the outcome of the work on each.

============================ ====================================== ==========================================
Mutant                       Outcome                                Test or reason
============================ ====================================== ==========================================
``decoder_south.sv:387``,    killed by ``drift`` (``gapstep`` ends  the first step of ``gapstep`` falls on
``base_ready`` stuck at 1    with status 0x04 and no frame)         the add for the STS start, which follows
                                                                    the SFD decision. The mutant takes the
                                                                    STS base before that step, so the data
                                                                    is taken one sample late on the inverted
                                                                    second path
``timing_tracker.sv:94``,    survives; proved unobservable          the tracker reads ``drift`` only outside
``drift`` not reset                                                 its idle state, which it leaves after a
                                                                    reset only through a start or a clear,
                                                                    and both load ``drift``
``ingress.sv:213``,          survives; unobservable                 the slice's early ``sample_valid`` comes
``run_count`` bit 2 stuck                                           only at a start, when the accumulator
at 1 in the compare with 5,                                         writes nothing (below)
in the logic of bank slice
0's ``sample_valid``
``sequencer.sv:363``,        survives; unobservable                 outside a division ``drift_step`` is 15,
``drift_busy`` stuck at 1                                           which indexes no quotient bit, or 0 from a
in the quotient's logic                                             reset up to the first start, when a zero
                                                                    divisor makes the quotient unused; every
                                                                    start clears the quotient before use
``despreader.sv:272``,       survives; unobservable                 the demodulator reads ``result_half`` only
``result_half`` not reset                                           with ``result_valid``, and every edge
                                                                    that raises ``result_valid`` also writes
                                                                    ``result_half``, while a reset clears
                                                                    ``result_valid``
============================ ====================================== ==========================================

The ``base_ready`` and ``drift`` mutants were each planted by hand in a
scratch copy of the RTL. The last three are the mutants that an earlier
release left at ``ingress.sv:202``, ``sequencer.sv:323`` and
``despreader.sv:272``. Their lines were read again in this RTL, which
changes none of the logic that the reasons rest on, but they were not
planted again.

With ``base_ready`` held at 1, the south half of the decoder leaves its
``FOUND`` state in the cycle after the SFD decision, before the add for
symbol s_sfd + 2 has run. A step from that add is then missing from the
found offset and from the STS start, and the STS divide sets the data base
over the step. ``gapstep`` is tuned so that this add is the first to step
the offset, at every first path delay of section 1.2 (``FREQUENCY`` 831),
and the generator stops unless it does. The ``drift`` run on the mutant
fails in its ``gapstep`` play, with report header 8104001A for 8100001A and
no frame, under the simulator and in a Verilator build, and passes on the
RTL in both. The mutant's other effect, on the despreader, cannot show: a
window opens only in the cycle in which its base word arrives, and the RTL
has every base ready before that word (plan section 9.3), or it would miss
the window.

The ``drift`` register of the timing tracker is read only in its add,
multiply and reduce states. After a reset the tracker is idle, and it
leaves that state only through a start, which loads ``drift``, or through
``add_symbol``, ``add_data`` or ``add_sts``. Each of these three is low from
a reset until the next SFD start or stop, because the south half stays in
its idle state, with ``running``, ``add_waiting``, ``advance_pending`` and
``data_mode`` low and no window start, until an SFD start arrives. A miter
proves it. A scratch copy of the south half holds the mutant tracker beside
its own, driven by the same signals and feeding nothing, and asserts that
both give the same ``offset``, ``step_early``, ``step_late`` and ``busy``.
Every input of the south half is free, ``rst_n`` included, after a reset in
the first cycle. Since the mutant feeds nothing, the rest of the design
behaves as on the RTL, so outputs that agree in every cycle show the mutant
design equal at the ports. Two helper assertions make the proof inductive:
every other register of the two trackers agrees, and where the two
``drift`` registers differ, both trackers and the south half are idle with
the four signals above low. ``sby`` with ``smtbmc yices`` proves the miter
by k-induction at depth 2 in about 2 s. The same miter with a tracker whose
start leaves ``drift`` unchanged fails its output assertion at step 4.

The ``run_count`` mutant raises the slice's ``sample_valid`` also while
``run_count`` is 1, which happens only in the first cycle after
``ingress_clock_on`` rises, that is at a start, when the pipeline still
holds words from before the stop. The slice uses ``sample_valid`` only for
its ``lane_valid``, and writes its SRAM only where the accumulator's write
enable is high as well. At a start the accumulator is not running, because
the stop at the end of every reception clears it while the report phase
keeps its clock on, and its write schedule has held only zero flags since.
The slice therefore writes nothing more. In an earlier release the same
fault on every consumer of ``sample_valid`` was planted in a scratch copy,
and the twelve runs were made on it and on the RTL with a monitor of the
bank SRAM writes bound in. Every run passed, and every write came at the
same cycle with the same address and data in both, over the 90 starts at
which a stale word reached the early cycle, 45 of them with that word at or
past the new W0 (after an ADC reset).

The four survivors are equivalent at the ports, so no test can catch them,
and they stay listed here as misses. The ``mutants`` check has not been run
again since ``gapstep`` was retuned.

3.1 Checks against planted faults
---------------------------------

Every check added for the gated design and for the review's cases G2 and G3
was seen to fail once on a scratch copy of the RTL with one fault planted,
while the same run passed on the RTL itself. The faults and the failures are
listed below.

==================================== ====================================== ===============================================
Check                                Fault planted                          Failure
==================================== ====================================== ===============================================
resets alone with every gate closed  the outbound FIFO's write pointer      ``resets``: words that were never asked for
(section 1.10)                       clocked by the report gate while the   on ``host_out`` after ``rst_mac_n``
                                     clear from ``clk_mac`` is high
writes in every phase (section 1.9)  each working copy loaded at the        ``resetall``: the report of the written
                                     region's first clock edge after the    reception wrong from its header on; ``nosts``
                                     start instead of at the start          fails in its replay the same way
DC offsets (section 1.11)            the DC estimate never loaded or        ``nosts``: ``offset`` first paths three and
                                     acquiring, only tracking               four taps late in report word 4
restarts after a stop (section 1.8)  the ingress FIFO's relock keeping the  ``phase``: 11 edges where 12 are due, then 10
                                     phase compensation of the last lock    where 11 are due
idle enables (section 1.12)          ``enable_report`` held high            ``workload``: ``enable_report`` not low while
                                                                            idle, duty 1.000
DC acquisition at a gain step        the DC estimate's step count never     ``agc``: ``gainstep`` report words 2, 4 and 6
(case ``gainstep``, section 1.3)     cleared by ``gain_step``, so only the  wrong, first path at tap 568 for 565 and
                                     acquisition from W0 is made            noise floor 75 for 6
``rst_adc_n`` released around a      the ingress FIFO's timebase kept       ``phase``: the 24 of 42 receptions whose start
start (section 1.8)                  valid with its last count until the    came before the new lock end with status 0x08
                                     next lock                              for 0x09 and no W0 capture
==================================== ====================================== ===============================================

Neither of the last two faults fails a run of the earlier testbench. Its
``agc`` case has no DC offset, and each of its starts after an ADC reset
reaches the core after the new lock.

The checks of sections 1.17 to 1.19 were seen to fail the same way, each on
the mended RTL with one fault planted in a scratch copy, or with a scratch
copy of the testbench where the fault is the bench's own. They are listed
below.

==================================== ====================================== ===============================================
Check                                Fault planted                          Failure
==================================== ====================================== ===============================================
report word 9 against a lock made    each word one edge later from a start  ``phasestart``: all 11 plays give word 9 less
with the loaded ``ADC_PHASE``        that changes ``ADC_PHASE`` until the   the capture count one above the reference
(section 1.17)                       next lock
a change of ``ADC_PHASE`` in the     the ingress FIFO never sees a change   ``phasestart``: the four early tries pass, the
other half (section 1.17)            of ``ADC_PHASE``                       fifth ends with status 0x06
``clk_adc`` placement                the bench's clock applies half of each ``phasestart``: clk_adc placed 4.408 ns before
                                     shift                                  clk_core, 1.300 ns asked
write begun before the reset         the parser's drop of a cut packet's    ``resethost``: the three begun writes leave
discarded (section 1.18)             later words removed                    ``SCRAMBLER`` written by the middle word
no read answered twice               the bench reuses one address for the   ``resethost``: that read answered five times
(section 1.18)                       reads after the anchor
read data value (section 1.18)       the bench's reads go to 0x00 upwards   ``resethost``: read data of 0005 is 00000001
                                                                            for 00000000
last word never a read, no read      the bench also sends the write's last  ``resethost``: the last word of the write
unasked (section 1.18)               word as a packet of its own            taken as a read, read data that no read asked
                                                                            for
report word 9 against the bin write  report word 9 one higher (sequencer)   ``latency``: every reception, word 9 gives edge
(section 1.19)                                                              12 for 11
latency fixed between locks          every second lock of the ingress FIFO  ``latency``: every placement moved by one
(section 1.19)                       one word later                         period after the second lock
bin write seen (section 1.19)        the monitor left out                   ``latency``: no write of bank 0 address 0 seen
==================================== ====================================== ===============================================

The check that a read taken after the fall is answered, and that the start
taken then sends its report, failed on release 1.6 itself (section 1.18), as
did the status and frame of ``phasestart`` and the latency bound of
``latency``.
