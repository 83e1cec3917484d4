.. ============================================================================
.. design_review.rst : faults found in the plan and their cover
.. ============================================================================

=============================
Danburite-RXB design review
=============================

1 Method
========

Each review was made from the requirements and the plan alone, by a
reviewer who had no part in the design and saw neither the RTL nor the
testbench. The reviewer worked concrete cases through the plan (area and pin
counts against the floorplan, timing budgets across boundaries and corners,
clock and power plans, and the design's own hazards), recomputed its budgets
and reported only faults that could be shown with a failing case. The first
review covered the plan before design work (R1 to R10), a second one the
plan again later (R11 to R16), a third the change of the regional gating and
floorplan after the first full pass (R17 to R21), and a fourth the points
where the gating as built departs from the plan's clock plan (G1 to G8). A fifth review read the one-page plan of an unturned
bank array at the goal's area before it was built (F1 to F5). That
arrangement was built as layout runs 43 and 44 and dropped (layout runs,
record 2.16), so its faults are closed by that decision, and the table says
which of them also bear on the turned array that the block keeps. A sixth
review read the one-page plan of the second floorplan, with the macros on
the die's edges (plan 13.4), as first written (E1 to E4). A seventh review
read the plan for spare groups and metal-only changes (now plan section
14), against the requirements and the project as built at release 1.3,
before the groups were built (M1 to M3). An eighth review read plan
section 18, on the area and power recovery of release 1.5, with the RTL of
the SRAM wrappers, before the layout was built on it (P1 to P9), and
showed three of its faults in simulation or with the tools.
Each fault below names the fix in the Danburite-RXB design plan and the
testbench run or flow run that covers it. The runs are those of the
testbench (``+test=NAME``) and of the flow.

2 Findings
==========

The table lists each fault with its failing case, severity, fix and cover.

===== ============================================= ======== ============================================= ===========================
Case  Failing case                                  Severity Fix                                           Test or run
===== ============================================= ======== ============================================= ===========================
R1    A fixed bin-to-bank map puts 102 bins in      high     Bins move with the symbol: bin n of symbol s  ``bankmap`` (lengths 1, 2,
      six banks, which need 102 read-modify-writes           goes to bank (n + 6s) mod 10 and is read      5, 64 over the five
      in 101.6 cycles; stalling gives 994.5 Msps             from bank (lane + 4) mod 10 (plan 5)          rotations, all taps),
                                                                                                           ``workload``
R2    At 10 ppm the baseband turns 23.8 degrees a   high     Derotator after DC removal, frequency word    ``carrier`` (0, +20, -40
      symbol and a 16-symbol sum keeps 0.87 of one           per packet from the host, tracking in the     ppm, and a residual past
      symbol's amplitude                                     SFD, tolerance stated per length (plan 4.4)   the tolerance)
R3    Gain settled on noise before the peer         high     Gain tracks until a first path passes, and    ``agc`` (noise lead-in,
      transmits is frozen; a strong peer clips               each step restarts the accumulation           strong burst then weak)
                                                             (plan 4.5)
R4    1,025 symbols of -32 wrap a 16-bit sum        high     Accumulation limited to 1,024 symbols;        ``fullscale``
                                                             samples saturated to 6 bits
R5    A reset of one side cuts a host packet: the   high     Discard to the next last word, commit on      ``resets``
      parser takes a data word as a header, or a             the last word, 0xEE word ends a cut frame
      frame loses its last word                              (interface 7, plan 12)
R6    Sending all 320 bits to both sides puts       high     Parity split in the RTL: each half's          flow: global route of each
      about 480 nets through four 50 um channels             broadcast takes 160 bits. The placer keeps    layout run, overflow by
                                                             both halves beside the shared write-back      channel and the count of
                                                             queue, so the odd banks' data still cross;    nets crossing the array
                                                             channels widened to 110 um (plan 13.2)        (layout runs 2 to 12)
R7    The FIFO pointer distance can resolve to 3    medium   The read follows the pointer copy that        ``phase``, ``phasestart``,
      after a restart where it was 2 at power-up,            ADC_PHASE selects, which is sampled at one    ``make latency``
      moving every timestamp by 10.016 ns                    edge at every lock, and a start takes the
                                                             choice again with the working value (plan
                                                             4.2)
R8    The decoder overwrites the PSDU while the     medium   Buffer granted only after the frame's last    ``backpressure``
      frame builder still reads the last frame               read, overrun status (plan 8.4)
R9    The leading edge had no port for the STS      medium   STS first-path phase with port 1; the         ``bankmap``, ``workload``
      lags, and taps 960 to 1,015 sat in the                 correlation ends with an empty queue; word
      write-back queue when correlation ended                101 masked (plan 5, 6, 8.3)
R10   Half the lanes, leading edge and decoder in   medium   Every region box held to 56%; the densest     flow: per-region
      the north band come to 69% before the tree             region is at 41%, since the outline is set    utilization at each
                                                             by routing (plan 13.2, 13.3); leading edge    placement
                                                             to the west strip
R11   A 10 ppm peer's sample clock drifts 10.4      high     Timing tracking from the frequency word moves ``drift``
      bins over 1,024 symbols and 12 samples over            the despreader, STS start and demodulator by
      a 1,023-byte PSDU, which a rotation-only               whole samples; accumulation cut at half a
      test does not show                                     sample of drift (plan 5, 9.3)
R12   The phase decision has its own jump point,    medium   Decision taken on the pointer copy that       ``phase``; the jump itself
      which board jitter can straddle from one               changes farther from the clk_core edge, as    is not shown by simulation,
      start to the next                                      set by the calibrated ADC_PHASE (plan 4.2)    which resolves every phase
                                                                                                           alike
R13   A reset of one domain changes live logic of   high     The other side's reset is synchronized on     ``resets`` (all resets in
      the other domain asynchronously, inside its            both edges and used as a synchronous clear;   each cycle of a transfer)
      setup window                                           pointers cross through three stages, one more
                                                             than the clear (plan 2)
R14   A configuration packet that completes in the  high     Writes go to staging registers; a start       ``backpressure`` (write
      middle of a reception changes the code or key          copies them to the working registers          during a reception)
      half way                                               (interface 8)
R15   After a core reset between packets the next   medium   Each inbound word carries a first-word bit    ``resets`` (core reset
      whole packet is discarded                              from the clk_mac side's packet-open flag, and between packets, then a
                                                             after a core reset the parser drops words up  whole packet),
                                                             to the next first word; the inbound FIFO      ``resethost``
                                                             keeps its words through the core reset (plan
                                                             12)
R16   A MAC reset during a report or frame leaves   medium   A frame or report dropped by a MAC reset      ``resets`` (MAC reset
      the CIR banks or the PSDU buffer reserved              counts as its last read and releases the      during a frame, then a
      for ever                                               memories (plan 8.4)                           further packet)
R17   Idle after a report, the outbound pointers    high     Every crossing end on the ``clk_core`` side   ``resets`` (each reset
      at 9: a MAC reset clears the ``clk_mac``               (pointers, synchronizers, the synchronous     alone with every gate
      side, but ``u_gate_report`` is closed, the             clear) stays on the ungated tree; only FIFO   closed, then a read and a
      write pointer gets no edge and the old                 storage and datapath are gated (plan 15)      stopped reception)
      report is sent again
R18   Working copies loaded region by region: a     high     A start copies every staging register into    ``resetall``, ``nosts``
      code written during the first-path phase               every working copy in one cycle, with every   (staging writes in every
      reaches the despreader but not the                     gate that holds a copy opened for it (plan    phase, then an exact
      correlator, and the packet fails its SFD               8.5)                                          replay)
R19   The west strip at the 4.7 mm2 outline is      high     STS generator and leading edge moved to the   flow: per-region
      about 340 um wide for both strips and                  west end of the north band (plan 13.2)        utilization, layout runs
      would hold the sequencer, configuration,                                                             16 to 23
      STS and leading edge at 83%
R20   With the ingress stopped between receptions   medium   Fast acquisition at each start (plan 4.3)     ``nosts`` (case ``offset``
      the DC estimate is stale; 4 LSB of offset                                                            after a core reset and
      leaves about 23 in every accumulated bin                                                             after a long idle)
R21   Gates at their regions pad every trunk        medium   All gates at one hub near the centre of the   flow: clock check on the
      branch to the farthest (east edge), about              ``clk_core`` sinks, enable registers beside   routed layout (insertion,
      5.7 ns of insertion                                    it (plan 15)                                  skew, gate spread)
G1    Gain windows count from the start word W0     none     No fault found (start after a stop, return    ``agc``
      instead of the free-running timebase                   to accumulation, resets of one domain)
G2    FIFO pointer distance, lock and phase         low      No fault found in the cases worked; the       ``phase`` (stops and
      choice decided once after reset and kept               pointer distance survives a stop. An ADC      restarts without a reset;
      across stops                                           reset released just before a start must make  ``rst_adc_n`` released in
                                                             the start wait for the new lock               each cycle from 12 before
                                                                                                           to 8 after a start, in
                                                                                                           both clock orders)
G3    A gain step after the fast acquisition        medium   The 384 words of fast acquisition start again ``agc`` (case ``gainstep``:
      (word W0 + 500) moves the DC by D and the              at every gain step until the gain is frozen   a DC offset ahead of the
      slow loop leaves 0.91 D at the end of                  (plan 4.3)                                    gain, a step after the
      settling                                                                                             fast acquisition, a weak
                                                                                                           first path); the model's
                                                                                                           gain loop tests
G4    A second copy of the accumulator enable       none     No fault found; the copy stands as its own    synthesis netlist
      for the always-on FIFO logic could be                  register in the netlist                       (``ingress_clock_on``)
      merged or disagree with the gate
G5    The ingress shares ``u_gate_accumulator``,    low      None: power only, the gated share is met.     ``make duty``
      so bank slices and the rotator are clocked             Duty 95% in the workload
      in every phase but idle
G6    Enable requests cross from the east strip     none     No fault found; about 3.9 ns of slack at the  flow: routed setup in both
      to the sequencer in one cycle                          slow corner estimated                         modes
G7    The correlator's working copy sits on the     none     Not a fault: the control in the north band    flow: nets with pins on
      north clock, so the south lanes would take             derives a 15-bit code window each cycle for   both sides of the array
      the code across the array                              the south half (plan 6.2)                     (4 in layout run 23)
G8    The STS key can be read back by the host      low      Release 1.2: STS_KEY0 to STS_KEY3 read as     patched bench ``resetall``
                                                             zero (interface 8), made as a late change on  (key written, read back as
                                                             release 1.0's routed database; a tie cell     zero, then used by an STS
                                                             holds the key selects of the read mux low     reception); fails on the
                                                                                                           release's RTL
F1    Unturned rows across the die leave five       high     Arrangement dropped; the turned array keeps   flow: runs 43 and 44 (1,227
      37 um passages for every net between the               110 um channels and west and east strips      nets cross a row); run 53
      north and south halves: at least 164 such              as passages                                   (13 nets cross the array,
      nets plus about 50 a bank against about 475                                                          detailed route clean)
      tracks
F2    A bank flush with the west core edge puts its medium   Arrangement dropped; in the turned array no   flow: run 53 detailed route
      short-edge pins (addr0, csb0, web0) 10 um              bank is flush with a core edge (west strip    (0 violations); the PSDU
      from the die edge, and the west pins face              190 um). The PSDU buffer stays flush with     buffer has been flush since
      the array                                              the core, as since run 16                     run 16
F3    Channels of 38 um at a 54.4 um met4 strap     high     Arrangement dropped; 110 um channels hold two sign-off: grid and IR on
      pitch leave some channels without a strap              strap pairs each                              the release layout
      pair, so cells there have no supply
F4    The gain code's output budget loses the       low      None: the port budget is timed against the    sign-off: slack, ports at
      clk_core insertion delay                               propagated clock in both modes and corners    ss, tt and ff
F5    The hub at the array's centre lands on a      medium   Arrangement dropped; in the turned array the  flow: clock check of run 53
      bank's write-pin field, about 250 um from              hub stands in a 110 um channel near the
      the nearest passage                                    centre of the sinks (plan 15)
E1    Port 1 faced the boundary, but the bank       high     Banks turned over: port 1 (dout1, clk1)       flow: run 65 on (read data
      reads of every phase, the accumulator's                faces the logic and port 0 the boundary; a    paths at place and route);
      included, return on dout1 after the falling            gap then carries 55 nets on 82 tracks         floorplan check bank_edges
      edge, and each dout1 bit first ran 564 to              (plan 13.4)
      661 um round the bank
E2    The ingress corner was planned over 100%      medium   The ingress fills the corner and spreads      floorplan check of run 65
      while the check holds each region to 75%,              north through the 137 um ADC gap; the check   (placed density by region)
      and the ADC gap is 137 um between halos,               measures cells by where they are placed, and
      not 127                                                the page gives the placed figures
E3    The order 0 4 8 2 6 leaves the links 6 to 0   medium   Rows folded, 4 6 8 2 north and 5 7 9 3        floorplan check bank_order
      and 7 to 1 running about 1,750 um across               south: no link spans more than two places     of run 65
      the die
E4    The page gave port 0 five address pins on     low      Pin counts by edge corrected (plan 13.4); the  none (documentation)
      the long edge and the PSDU buffer's pins               totals of 74, 34, 9 and 4 were right
      facing the logic on three sides, but
      addr1[7:4] sit on the port 0 edge and the
      buffer's east pins face the die edge
M1    Each group's sdfrtp_1 has its clock and scan  high     Every spare instance named spare_gNN_CELL_K;  flow: run 77 on; make
      enable on the group's tie and stands on no             groups placed after the stitch; the clock,    spare-check-faults (a
      chain, so the clock check reports about 90             floorplan, chain and shift checks count the   clocked spare, a chained
      register clock pins with no clock, the                 prefix apart, expect no clock, no chain and a spare, a renamed working
      floorplan check's scan-enable item finds a             tied scan enable, and fail on a spare that    register, a group taken
      tie cell where scan_en should drive, and the           breaks it; the equivalence job accepts unread out)
      chain check finds about 90 flops on no chain;          cells by the prefix only (plan 14.2, 14.3)
      placed before the stitch, the stitch stops on
      a scan flop with no clock
M2    A fix that needs a register bit joins a       medium   Such a change lists the register under the    make spare-register-run on
      spare's clock pin to a clk_core leaf, which            frozen check's exceptions, joins it to the    a copy of the hand-off
      changes the tree's sinks, so the change's              nearest leaf of its region's gate and the     database, then the clock
      frozen check fails; left off the chains, the           nearest chain of its domain in metal, and the and chain checks (run 86,
      chain check fails; a dont-touch spare                  clock check judges the tree again and wants   no release); the clock
      register stops the tree builder                        the gate of the nearest gated register;       check's gate rule fails
                                                             spare registers are fixed, not dont-touch     a join to another gate
                                                             (plan 14.4)                                   (spare-fault-clock-gate)
M3    The groups take about 0.55% of the free core, low      Figure corrected; as built, 116 groups take   floorplan check of run 77
      not 0.45%, and utilization moves to about              0.71% and the placed core reads 57.7% (plan   (utilization)
      57.6%                                                  14.1); the utilization row of the pending
                                                             list covers it
P1    The read port's clock stopped with the port   high     A trailing edge for the read port too         ``make sram-port-check``
      still selected, and the macro holds a                  (``read_last``, set in reset), as for the     and its fault runs: no
      selected row's wordline on while its clock             write port (plan 18.1)                        held row on the RTL, 17
      is low; the accumulator writes back into                                                             writes into a held row
      the row that port 1 holds open                                                                       without the edge; locked
                                                                                                           bench, 12 runs
P2    Inferred gates add a clock level: registers   high     Not built: synthesis inferred no gate on the  trial of the inferred gates
      behind a gate arrive later by its delay                release RTL, and a trial without the reset's  (records 2.27): insertion
      (0.40 to 0.89 ns at ss), past the 4.5 ns               test bypass placed at 53.3% but missed the    5.208 to 5.716 ns at ss
      insertion bound                                        insertion bound (plan 18.2, 18.5)             (runs 97 to 100)
P3    A port gate's enable has about 0.8 ns less    high     The gate's setup check is timed in both       flow and sign-off timing of
      than the path to ``csb`` (latch setup and              modes at every corner by the flow and the     run 95 and release 1.5
      the OR gate), not 0.3 ns                               sign-off; plan 18.1 gives the budget          (setup at ss)
P4    Equivalence gives no answer on inferred       medium   No inferred gate is built; the equivalence    make equivalence on the
      gates unless the job accepts a library gate            job is unchanged                              routed netlist
      for an enable
P5    Scan links into gated registers lose hold     low      No inferred gate is built                     none
      by the gate's delay
P6    The write ports' recovery leaves out the      low      Plan 18.1 gives the recovery as at most 32    power breakdown of run 95
      trailing edge after each burst                         mW, less an edge after each burst             (records 2.28)
P7    Reset assertion reaches the port gates'       low      None: the function holds at every phase       review bench: power-up and
      enables untimed, and can cut a clock pulse             tried, the contents after reset are not       7 assertion phases, 0
      short                                                  read, and the regional gates share the        errors
                                                             exposure
P8    A register change on spare cells finds no     low      No inferred gate is built, so every enable    none
      enable pin on a register behind an                     register keeps its enable pin
      inferred gate
P9    The ADC change's inversion must stay behind   low      The ADC change inverts bit 5 between the      make adc on run 95
      the new input pin buffers                              capture registers and the FIFO, away from     (records 2.28)
                                                             the pins
===== ============================================= ======== ============================================= ===========================
