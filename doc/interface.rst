.. ============================================================================
.. interface.rst : ports, registers and host packets
.. ============================================================================

=================================
Danburite-RXB interface datasheet
=================================

Danburite-RXB is the receive baseband of an 802.15.4z HRP UWB ranging
receiver. It takes ten 6-bit I/Q samples a cycle from the ADC, acquires the
preamble, finds the first path, checks the scrambled timestamp sequence (STS),
decodes the PHR and PSDU, and sends ranging reports and frames to the MAC over
a pair of 32-bit streams. This document gives everything that is visible at
the ports. The algorithms behind the report fields are in the Danburite-RXB
design plan, which this document cites by section.

1 Ports
=======

The ports are listed below by interface. Every input is sampled on the rising
edge of the clock named in the table, and every output changes only after that
edge.

================== ===== ===== ======== ===========================================
Port               Dir   Width Clock    Function
================== ===== ===== ======== ===========================================
``clk_adc``        in    1              forwarded ADC clock, 99.84 MHz
``rst_adc_n``      in    1              ADC side reset, asynchronous, active low
``adc_i``          in    60    clk_adc  in-phase samples, sample k in bits 6k+5:6k
``adc_q``          in    60    clk_adc  quadrature samples, same packing
``agc_gain``       out   6     clk_core front-end gain code, 1.5 dB a step
``clk_core``       in    1              core clock, 99.84 MHz
``rst_core_n``     in    1              core reset, asynchronous, active low
``clk_mac``        in    1              MAC clock, 38.4 MHz
``rst_mac_n``      in    1              MAC side reset, asynchronous, active low
``host_in_valid``  in    1     clk_mac  host to receiver word valid
``host_in_data``   in    32    clk_mac  host to receiver word
``host_in_last``   in    1     clk_mac  last word of a host packet
``host_in_ready``  out   1     clk_mac  receiver accepts the word
``host_out_valid`` out   1     clk_mac  receiver to host word valid
``host_out_data``  out   32    clk_mac  receiver to host word
``host_out_last``  out   1     clk_mac  last word of a receiver packet
``host_out_ready`` in    1     clk_mac  host accepts the word
``test_mode``      in    1              static, selects ``clk_scan`` on every domain
``scan_en``        in    1     clk_scan scan shift enable
``clk_scan``       in    1              scan shift clock, 25 MHz
``scan_in``        in    16    clk_scan scan chain inputs
``scan_out``       out   16    clk_scan scan chain outputs, low when ``test_mode`` is 0
================== ===== ===== ======== ===========================================

Sample 0 of a word is the earliest in time. ``test_mode`` changes only while
all three resets are asserted.

1.1 Sample format
-----------------

Each sample is six bits, ``adc_i[6k+5:6k]`` and ``adc_q[6k+5:6k]`` for sample
``k``. The format that the block expects at the pins depends on the
configuration, as the table shows. From the ADC change on, the block inverts
bit 5 of each sample between the capture registers and the FIFO, so
everything behind the FIFO works in two's complement in every configuration.

======================================================== ================ ====== ====== ======
Configuration                                            Format           -32    0      +31
======================================================== ================ ====== ====== ======
Releases 1.0 to 1.3, base of release 1.4, STS key change two's complement 100000 000000 011111
ADC change (releases 1.4 to 1.6), release 1.7            offset binary    000000 100000 111111
======================================================== ================ ====== ====== ======

2 Streams
=========

Both host streams use the same handshake. A word moves on a rising edge of
``clk_mac`` at which valid and ready are both 1. The host may lower
``host_in_valid`` or change its word before the word moves, since only the word
present at such an edge is taken. Once the receiver raises
``host_out_valid``, it holds the word, ``host_out_last`` and the valid until the
word moves. The receiver never lowers ``host_out_valid`` before the transfer,
including across a reset of ``clk_core`` (section 7). ``host_in_ready`` may
rise and fall freely. It is 0 while the MAC side is in reset and while the
inbound FIFO is full. A core reset does not lower it, because the inbound FIFO
keeps its words through that reset and every word taken meanwhile is acted on
after it (section 7).

A packet is a run of words ending with a word whose last bit is 1. The first
word of every packet is a header with the packet type in bits 31:24.

3 Packets from the host
=======================

The host sends these packets on ``host_in``. Any other type, or a packet of the
wrong length, is discarded up to and including its last word and has no
effect.

========= ======= ===================================== ==================================
Type      Words   Header bits 23:0                      Words after the header
========= ======= ===================================== ==================================
``0x01``  2..65   15:0 first address, 23:16 ignored     data for consecutive registers
``0x02``  1       15:0 address, 23:16 ignored           none
``0x03``  2       zero                                  start word (section 6)
``0x04``  1       zero                                  none
========= ======= ===================================== ==================================

Type 0x01 (write) stores each data word into the staging register at the next
address. The words are held until the last word of the packet is accepted,
and the whole packet then takes effect in one cycle, so a packet that is cut
short changes nothing. A word whose address is above 0x3F is ignored.
Addresses do not wrap at 0xFFFF, so a word whose address passes 0xFFFF is
ignored too.

Type 0x02 (read) returns one read-data packet with the staging register at the
address, or the timebase for address 0x40.

Type 0x03 (start) copies every staging register into the working registers and
arms a reception that begins at the given word of the timebase. A start word
less than 48 words ahead of the timebase (or behind it, by up to 2^31 words)
ends at once with a report of status 0x08. The check uses the timebase at the
ingress output (section 6) in the cycle in which the start is taken. A start
that arrives while the previous reception's report is still taking its CIR
window is held until the window is taken, and is checked when it leaves the
hold. A start that arrives while a reception runs is ignored, and that
reception's report then carries status 0x0B in place of its own status (0x09
of a stop included) and no frame follows. A reception runs for at most 241
words after the word that holds its last PSDU sample, the last that the
demodulator takes (design plan section 11), so a start that arrives later is
held or taken, never ignored.

Type 0x04 (stop) ends the reception in progress with a report of status 0x09.
With no reception in progress it has no effect.

4 Packets to the host
=====================

The receiver sends these packets on ``host_out``. The header holds the type in
bits 31:24, the status (section 5) in bits 23:16 and the number of words in the
packet, header included, in bits 15:0.

========= ======= ========================================================
Type      Words   Contents
========= ======= ========================================================
``0x81``  26/1026 ranging report, one at the end of every reception
``0x82``  2..258  frame: PHR word and PSDU, after a report of status 0x00
``0x83``  2       read data: the header's bits 15:0 hold the address
``0xEE``  1       packet ended by a reset of the core (status 0x0A)
========= ======= ========================================================

The read-data packet of type 0x83 is an exception to the header layout: its
bits 15:0 carry the address read, and it is always two words.

4.1 Ranging report
------------------

Every reception ends with one report. Fields of phases that were not reached
are zero. When a stop or an ingress restart ends a reception, the report
holds complete fields for the finished phases, and those of the phase in
progress may hold any value. The first path time (words 2 and 3) is zero
unless the divide ran and, without an STS, the SFD was found. With an STS the
divide runs only after the STS passes, so a report of status 0x03 has a first
path time of zero. Times are in samples of 1.0016 ns, counted on the timebase
of section 6.

====== ======= ==========================================================
Word   Bits    Field
====== ======= ==========================================================
0      31:0    header: 0x81, status, 26
1      31:0    start word W0 of the reception
2      31:0    first path time, integer samples, modulo 2^32
3      31:24   first path time, fraction in 1/256 sample
3      21:16   ``agc_gain`` at the end of accumulation
3      10:0    symbols in the last accumulation
4      25:16   preamble first path tap (0..1015)
4      9:0     preamble peak tap (0..1015)
5      16:0    preamble peak magnitude
6      16:0    preamble noise floor
7      23:16   STS first path lag (0..LANES-1)
7      15:0    STS peak magnitude, saturated to 16 bits
8      15:0    frequency word at the end of the reception (signed), zero
               if the reception ended before W0 left the ingress
8      31:16   acquisition attempts
9      31:0    core time at which word W0 left the ingress
10..25 31:0    CIR window: taps fp-8 to fp+7 (modulo 1016), Q in 31:16, I in 15:0
====== ======= ==========================================================

With ``CONTROL`` bit 4 set, words 10 to 1025 hold all 1,016 taps from tap 0
in place of the window, and the header gives 1026 words. Here fp is the
preamble first path tap of word 4. A reception that ended before a first path
passed sends zero words in place of the taps, 16 of them or, with bit 4 set,
all 1,016. The report of a start that was late on arrival (status 0x08, never
held) follows bit 4 of the last start before it that was not ignored, or 0
after a core reset.
Word 3 bits 15:11 and 23:22, and word 4 bits 31:26 and 15:10 are zero.

4.2 Frame
---------

Word 1 holds the decoded PHR: the PSDU length in bytes in bits 9:0 and the
three PHR bits that are not the length in bits 12:10. Words 2 onwards hold the
PSDU, four bytes a word, byte 4n+m in bits 8m+7:8m of word 2+n. Unused bytes of
the last word are zero. The last word carries ``host_out_last``.

5 Status codes
==============

======= ==================================================================
Code    Meaning
======= ==================================================================
0x00    frame received, a frame packet follows the report
0x01    no first path passed the detection threshold in the allowed attempts
0x02    no SFD within the SFD time-out
0x03    STS mismatch: STS first path off the preamble's, or STS peak too low
0x04    PHR check failed (two errors)
0x05    RS decoding failed in some block of the PSDU
0x06    ingress restart during the reception
0x07    overrun: the previous frame was still being read when the PSDU began
0x08    start word already passed
0x09    stopped by the host
0x0A    frame cut by a core reset (type 0xEE only)
0x0B    start ignored because a reception was running, reported in place of
        every other status of that reception
0x0C    PSDU longer than the configured maximum
======= ==================================================================

6 Timebase
==========

The timebase counts ADC words. Word 0 is the word on the ADC bus at the first
rising edge of ``clk_adc`` at which the ADC side is out of reset, and the
count then rises by one each ``clk_adc`` cycle. The ADC side leaves reset on
the second rising edge of ``clk_adc`` after both ``rst_adc_n`` is high and the
core reset's synchronized release (below) has happened, and word 0 is on the
bus at the third. Sample k of word w has the sample time 10w+k. A reset of
either the core or the ADC side restarts the timebase at 0.

The core side reads one word each ``clk_core`` cycle. The pin-to-bin latency,
from the ``clk_adc`` edge that captures a word to the ``clk_core`` edge that
writes its bin, is eleven ``clk_core`` edges after every reset and start and for
either order of the two clocks' edges, where ``ADC_PHASE`` holds the calibrated
phase (section 8). In time it is ten periods plus the time from that
``clk_adc`` edge to the next ``clk_core`` edge, more than 100.160 ns and at
most 110.176 ns. The core reset's
synchronized release happens at the second ``clk_core`` edge after
``rst_core_n`` rises, and the core time of an edge is the number of
``clk_core`` rising edges after that release, up to and including that edge.
Report word 9 holds the core time of the edge at which word W0 leaves the
ingress, the eighth ``clk_core`` edge after the ``clk_adc`` edge that captured
it (plan section 4.2), so a host can check that the latency never moves.
``TIMEBASE`` and the start word check read the timebase at that point, the
ingress output, and not at the pins. Until word 0 reaches it, ``TIMEBASE``
reads a count below zero, FFFFFFFC to FFFFFFFF.

7 Resets
========

Each reset is asynchronous on assertion and released through a synchronizer
in its own domain. The minimum length of each reset is given below. Every
reset of the table also restarts what the other domains share with it.

============== ============= =============================================
Reset          Minimum       Effect of this reset alone
============== ============= =============================================
``rst_core_n`` 4 clk_mac     core cleared: configuration to defaults,
               cycles        reception ended, outbound host FIFO and ingress
                             FIFO cleared, timebase restarted. A frame being
                             sent is ended with the 0xEE word. Host words in
                             the inbound FIFO are kept and acted on after the
                             reset.
``rst_adc_n``  4 clk_adc     ADC side and ingress FIFO cleared, timebase
               cycles        restarted; a reception in progress ends with
                             status 0x06
``rst_mac_n``  4 clk_mac     MAC side and both host FIFOs cleared. A packet
               cycles        still in the inbound FIFO is discarded. Packets
                             taken from it before the reset still act, a held
                             start included. A report, frame or read data sent
                             while the MAC side is in reset is dropped, and the
                             memories of a report or frame are released.
============== ============= =============================================

The minimum of four ``clk_mac`` cycles (104 ns) covers three cycles of the
slowest clock for every synchronizer in the crossing, so every pipeline and
handshake is cleared. After a reset ends, each port accepts a transfer from the
first cycle in which its ready is 1.

After ``rst_core_n`` alone, host words that wait in the inbound FIFO when the
reset begins, and words taken while it is low, are acted on in order after the
reset. A start among them is compared with the restarted timebase. Words that
the core side read before the reset began lose their effect to the reset, and
the rest of a packet whose first word had been read is discarded up to and
including its ``host_in_last``. A packet whose first word was not read before
the reset is taken whole. After ``rst_mac_n``, the next accepted word starts a
packet.

8 Registers
===========

Registers are 32 bits. A write stores the staging copy, and a start copies all
staging registers to the working ones, so a reception runs with one
consistent configuration. Reset values are given in hexadecimal. Unused bits
read as zero. From release 1.2 the four ``STS_KEY`` registers are
write-only: a read of 0x18 to 0x1B returns 00000000, while the STS is still
checked against the key that was written. Release 1.0 returns the key.

======== ================== ======== =======================================
Address  Name               Reset    Fields
======== ================== ======== =======================================
0x00     ``CONTROL``        00000003 0: automatic gain, 1: STS present,
                                     2: carrier tracking on,
                                     3: timing tracking on,
                                     4: whole CIR in the report
0x01     ``ACQUISITION``    04040010 10:0 symbols to accumulate (1..1024),
                                     23:16 gain settling symbols,
                                     31:24 attempts allowed (0 means 1)
0x02     ``GAIN``           00010220 5:0 manual gain code, 15:8 step down
                                     (codes), 23:16 step up (codes)
0x03     ``GAIN_WINDOW``    3C001900 15:0 energy low bound / 4,
                                     31:16 energy high bound / 4
0x04     ``FREQUENCY``      00000000 15:0 initial frequency word (signed)
0x05     ``TRACKING``       00000001 3:0 carrier loop step
0x06     ``SCALING``        00000303 2:0 CIR shift, 10:8 STS shift,
                                     19:16 demodulator shift
0x07     ``DETECTION``      00202030 7:0 detection multiplier, 15:8 first
                                     path multiplier, 31:16 detection floor
0x08     ``SFD``            00400008 3:0 SFD length (1..16), 23:16 SFD
                                     time-out in symbols
0x09     ``SFD_PATTERN``    00000000 chip i of the SFD in bits 2i+1:2i
0x0A     ``STS``            00044004 5:0 STS blocks of 128 pulses,
                                     15:8 STS threshold ratio / 256,
                                     23:16 lag tolerance
0x0B     ``STS_MINIMUM``    00000100 16:0 least STS peak magnitude
0x0C     ``SCRAMBLER``      00007FFF 14:0 scrambler seed (non-zero)
0x0D     ``PSDU_LIMIT``     000003FF 9:0 largest PSDU length accepted
0x0E     ``ADC_PHASE``      00000000 0: calibrated clock phase half
0x10     ``CODE0``..        00000000 chip j of the preamble code in bits
..0x17   ``CODE7``                   2(j mod 16)+1:2(j mod 16) of CODE(j/16)
0x18     ``STS_KEY0``..     00000000 AES-128 key, KEY0 holds bits 31:0;
..0x1B   ``STS_KEY3``                write-only, reads as 00000000
0x1C     ``STS_COUNTER0``.. 00000000 initial counter block, COUNTER0 holds
..0x1F   ``STS_COUNTER3``            bits 31:0
0x40     ``TIMEBASE``       (read)   current word of the timebase at the
                                     ingress output (section 6)
======== ================== ======== =======================================

A chip of the preamble code or the SFD pattern is two bits: 00 for 0, 01 for
+1, 11 for -1. The code 10 reads as 0.

9 Ordering where requests meet
==============================

============================================== ==============================
Case                                           Outcome
============================================== ==============================
write packet and start packet back to back     the start sees the write
write during a reception                       staging only; the running
                                               reception keeps its copy
read of an address written in the same cycle   the old value (reads see only
                                               committed packets)
start while a reception runs                   ignored, status 0x0B is set in
                                               the running reception's report
stop and the end of reception in one cycle     the reception's own status wins
stop while a start is held behind a report     no effect, the held start then
                                               runs
report or frame and read data both ready       report and frame first, then
                                               read data; packets never mix
accumulator write and correlator read of a     never in one phase; the bank
bank                                           port table of the design
                                               plan, section 8.3, rules
decoder write and frame read of the PSDU       the decoder waits for the
buffer                                         frame's last read, else 0x07
============================================== ==============================
